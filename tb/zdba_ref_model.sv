// Zastrugi-DBA reference model
package zdba_ref_model;

  import zdba_pkg::*;

  localparam int unsigned CREDIT_MAX = 32'h000F_FFFF;
  localparam int unsigned RING_WORDS = 1024;

  // one 1023-word map span ahead of the current word
  localparam int unsigned HORIZON_SPAN = 65472;

  // bytes per codeword and per quantum for each channel mode
  function automatic int unsigned info_bytes(input logic [2:0] mode);
    return (mode == MODE_10G_CH0) ? 223 : 1824;
  endfunction

  function automatic int unsigned line_bytes(input logic [2:0] mode);
    return (mode == MODE_10G_CH0) ? 255 : 2160;
  endfunction

  function automatic int unsigned bytes_per_quantum(input logic [2:0] mode);
    if (mode == MODE_10G_CH0) return 20;
    if (mode == MODE_50G_BONDED) return 100;
    return 50;
  endfunction

  function automatic logic [1:0] rate_code(input logic [2:0] mode);
    if (mode == MODE_10G_CH0) return 2'd0;
    if (mode == MODE_25G_CH0) return 2'd1;
    if (mode == MODE_50G_BONDED) return 2'd3;
    return 2'd2;
  endfunction

  function automatic bit entry_enabled(input llid_entry_t entry);
    return entry.enable && entry.mode <= MODE_50G_BONDED;
  endfunction

  // signed difference of two MPCP times
  function automatic int time_diff(input logic [31:0] a, input logic [31:0] b);
    return int'(a - b);
  endfunction

  function automatic logic [31:0] horizon_end(input logic [31:0] now, input logic [15:0] guard);
    return {now[31:6], 6'd0} + HORIZON_SPAN - 32'(guard);
  endfunction

  function automatic string mode_name(input logic [2:0] mode);
    case (mode)
      MODE_10G_CH0: return "10G";
      MODE_25G_CH0: return "25G";
      MODE_50G_CH0: return "50G-ch0";
      MODE_50G_CH1: return "50G-ch1";
      MODE_50G_EITHER: return "50G-either";
      MODE_50G_BONDED: return "50G-bonded";
      default: return "disabled";
    endcase
  endfunction

  function automatic string grant_text(input grant_t grant);
    return $sformatf("llid %0d ch %b assured %0d rate %0d start %08h length %0d bytes %0d codewords %0d ts %08h",
                     grant.llid, grant.channels, grant.assured, grant.rate, grant.start, grant.length,
                     grant.bytes, grant.codewords, grant.timestamp);
  endfunction

  // outcome of one accepted report, one or two candidates
  class expectation;
    int unsigned order;
    int candidates;
    logic [10:0] llid;
    logic [2:0] mode [2];
    grant_t fields [2];
    logic [15:0] rtt [2];
    bit found [2];
    llid_entry_t entry_after [2];
    bit placed;
    longint accept_cycle;
    logic [31:0] accept_time;
    logic [15:0] lead;
    logic [15:0] guard;
  endclass

  // report whose search is expected to find no fit
  class nofit_marker;
    int unsigned order;
    logic [10:0] llid;
    longint accept_cycle;
  endclass

  class scheduler_model;

    // configuration and credit state
    llid_entry_t entry [2048];
    profile_t profile [32];
    logic [15:0] lead;
    logic [15:0] guard;
    bit sched_enable;
    bit clipped;

    // counters since the last core reset
    int unsigned reports;
    int unsigned grants;
    int unsigned nofits;
    int unsigned dropped;
    int unsigned noreqs;

    // occupancy rings with the absolute word held in each slot
    logic [63:0] map_bits [2][RING_WORDS];
    logic [25:0] map_tag [2][RING_WORDS];
    bit map_valid [2][RING_WORDS];

    // spans granted before the last core reset
    logic [31:0] old_arrival [$];
    int unsigned old_length [$];
    logic [1:0] old_channels [$];

    expectation pending [$];
    nofit_marker markers [$];
    int unsigned next_order;

    // figures and status
    int errors;
    int checked;
    int latency_max;
    longint latency_last;
    int candidate_seen [2];
    int last_choice;
    bit verbose;

    function new();
      verbose = 0;
      errors = 0;
      checked = 0;
      core_reset();
    endfunction

    function void error(input string text);
      errors++;
      $display("[%0t] ERROR model: %s", $time, text);
    endfunction

    // state after a core reset; spans in flight are kept for the overlap check
    function void core_reset();
      for (int l = 0; l < 2048; l++) begin
        entry[l] = '0;
      end
      for (int c = 0; c < 2; c++) begin
        for (int w = 0; w < RING_WORDS; w++) begin
          if (map_valid[c][w] && map_bits[c][w] != 64'd0) begin
            keep_old_word(c, w);
          end
          map_bits[c][w] = 64'd0;
          map_tag[c][w] = 26'd0;
          map_valid[c][w] = 0;
        end
      end
      lead = 16'd2048;
      guard = 16'd64;
      sched_enable = 1;
      clipped = 0;
      reports = 0;
      grants = 0;
      nofits = 0;
      dropped = 0;
      noreqs = 0;
      pending.delete();
      markers.delete();
    endfunction

    // keep each run of granted quanta in one slot
    function void keep_old_word(input int channel, input int slot);
      logic [31:0] first;
      int run_start;
      first = {map_tag[channel][slot], 6'd0};
      run_start = -1;
      for (int b = 0; b <= 64; b++) begin
        if (b < 64 && map_bits[channel][slot][b]) begin
          if (run_start < 0) run_start = b;
        end else if (run_start >= 0) begin
          old_arrival.push_back(first + 32'(run_start));
          old_length.push_back(b - run_start);
          old_channels.push_back(channel == 0 ? 2'b01 : 2'b10);
          run_start = -1;
        end
      end
    endfunction

    function void set_profile(input int index, input profile_t value);
      profile[index] = value;
    endfunction

    // configuration write of one 32-bit word of an LLID entry
    function llid_entry_t entry_with_word(input llid_entry_t base, input int word, input logic [31:0] data);
      logic [127:0] bits;
      llid_entry_t result;
      bits = base;
      bits[word * 32 +: 32] = data;
      result = bits;
      result.reserved_lo = '0;
      result.reserved_hi = '0;
      return result;
    endfunction

    function logic [31:0] entry_word(input int llid, input int word);
      logic [127:0] bits;
      bits = entry[llid];
      return bits[word * 32 +: 32];
    endfunction

    // ------------------------------------------------------------------
    // occupancy map

    function bit occupied(input int channel, input logic [31:0] quantum);
      int slot;
      slot = int'(quantum[15:6]);
      if (!map_valid[channel][slot] || map_tag[channel][slot] != quantum[31:6]) return 0;
      return map_bits[channel][slot][quantum[5:0]];
    endfunction

    function logic [63:0] word_bits(input int channel, input logic [25:0] word);
      int slot;
      slot = int'(word[9:0]);
      if (!map_valid[channel][slot] || map_tag[channel][slot] != word) return 64'd0;
      return map_bits[channel][slot];
    endfunction

    function logic [63:0] search_word(input logic [1:0] channels, input logic [25:0] word);
      logic [63:0] bits;
      bits = 64'd0;
      if (channels[0]) bits |= word_bits(0, word);
      if (channels[1]) bits |= word_bits(1, word);
      return bits;
    endfunction

    // earliest p >= from with p .. p+length-1 free on every listed channel and p+length <= limit
    function bit find_fit(input logic [1:0] channels, input logic [31:0] from, input logic [31:0] limit,
                          input int unsigned length, output logic [31:0] position);
      int span;
      int offset;
      int run;
      logic [31:0] quantum;
      logic [63:0] bits;
      position = from;
      span = time_diff(limit, from);
      if (span < int'(length)) return 0;
      run = 0;
      offset = 0;
      while (offset < span) begin
        quantum = from + 32'(offset);
        if (quantum[5:0] == 6'd0 && offset + 64 <= span) begin
          bits = search_word(channels, quantum[31:6]);
          if (bits == 64'd0) begin
            if (run + 64 >= int'(length)) begin
              position = quantum - 32'(run);
              return 1;
            end
            run += 64;
            offset += 64;
            continue;
          end
          if (bits == '1) begin
            run = 0;
            offset += 64;
            continue;
          end
        end
        bits = search_word(channels, quantum[31:6]);
        if (bits[quantum[5:0]]) begin
          run = 0;
        end else begin
          run++;
          if (run >= int'(length)) begin
            position = quantum - 32'(length) + 32'd1;
            return 1;
          end
        end
        offset++;
      end
      return 0;
    endfunction

    // mark a span, reporting any quantum already granted
    function void mark_span(input logic [1:0] channels, input logic [31:0] arrival, input int unsigned length,
                            input string who);
      logic [31:0] quantum;
      int slot;
      int overlaps;
      overlaps = 0;
      for (int c = 0; c < 2; c++) begin
        if (!channels[c]) continue;
        for (int i = 0; i < int'(length); i++) begin
          quantum = arrival + 32'(i);
          slot = int'(quantum[15:6]);
          if (!map_valid[c][slot] || map_tag[c][slot] != quantum[31:6]) begin
            map_bits[c][slot] = 64'd0;
            map_tag[c][slot] = quantum[31:6];
            map_valid[c][slot] = 1;
          end
          if (map_bits[c][slot][quantum[5:0]]) overlaps++;
          map_bits[c][slot][quantum[5:0]] = 1'b1;
        end
      end
      if (overlaps != 0) begin
        error($sformatf("%s overlaps earlier grants on %0d quanta (arrival %08h length %0d channels %b)",
                        who, overlaps, arrival, length, channels));
      end
      overlaps = 0;
      for (int k = 0; k < old_arrival.size(); k++) begin
        if ((old_channels[k] & channels) == 2'b00) continue;
        if (time_diff(old_arrival[k] + 32'(old_length[k]), arrival) > 0 &&
            time_diff(arrival + 32'(length), old_arrival[k]) > 0) overlaps++;
      end
      if (overlaps != 0) begin
        error($sformatf("%s overlaps %0d quanta granted before the core reset (arrival %08h length %0d)",
                        who, overlaps, arrival, length));
      end
    endfunction

    // drop spans from before a reset that lie wholly behind the given time
    function void prune_old(input logic [31:0] now);
      for (int k = old_arrival.size() - 1; k >= 0; k--) begin
        if (time_diff(now, old_arrival[k] + 32'(old_length[k])) > 0) begin
          old_arrival.delete(k);
          old_length.delete(k);
          old_channels.delete(k);
        end
      end
    endfunction

    // AHB view of one half of one ring word, with clearing caught up
    function logic [31:0] map_read(input int channel, input int slot, input int half, input logic [31:0] now);
      logic [25:0] distance;
      logic [63:0] bits;
      if (!map_valid[channel][slot]) return 32'd0;
      distance = map_tag[channel][slot] - now[31:6];
      if (distance > 26'd1023) return 32'd0;
      bits = map_bits[channel][slot];
      return half == 0 ? bits[31:0] : bits[63:32];
    endfunction

    // Place each search at its earliest fit from now + LEAD, with the time held still. The core's first-free
    // pointers and resume entries only shorten its searches and never move a grant, so they are not modelled.
    function bit predict(input logic [2:0] mode, input int unsigned length, input logic [31:0] now,
                         output logic [1:0] channels, output logic [31:0] arrival);
      logic [31:0] base;
      logic [31:0] limit;
      logic [31:0] fit0;
      logic [31:0] fit1;
      bit found0;
      bit found1;
      base = now + 32'(lead);
      limit = horizon_end(now, guard);
      channels = 2'b00;
      arrival = 32'd0;
      case (mode)
        MODE_50G_CH1: begin
          channels = 2'b10;
          return find_fit(2'b10, base, limit, length, arrival);
        end
        MODE_50G_EITHER: begin
          found0 = find_fit(2'b01, base, limit, length, fit0);
          found1 = find_fit(2'b10, base, limit, length, fit1);
          if (found0 && (!found1 || time_diff(fit1, fit0) >= 0)) begin
            channels = 2'b01;
            arrival = fit0;
            return 1;
          end
          if (found1) begin
            channels = 2'b10;
            arrival = fit1;
            return 1;
          end
          return 0;
        end
        MODE_50G_BONDED: begin
          channels = 2'b11;
          return find_fit(2'b11, base, limit, length, arrival);
        end
        default: begin
          channels = 2'b01;
          return find_fit(2'b01, base, limit, length, arrival);
        end
      endcase
    endfunction

    // ------------------------------------------------------------------
    // intake: credits and sizing

    // apply one report to an entry; returns 0 when no search follows
    function bit intake(input report_t report, inout llid_entry_t state, output grant_t fields,
                        output int unsigned length, output bit clip, output bit is_dropped);
      profile_t sla;
      logic [23:0] gap;
      longint elapsed;
      longint accrue_assured;
      longint accrue_peak;
      longint assured;
      longint peak;
      longint request;
      longint granted;
      longint codewords;
      longint data_quanta;
      longint total;
      fields = '0;
      length = 0;
      clip = 0;
      is_dropped = 0;
      if (!entry_enabled(state)) begin
        is_dropped = 1;
        return 0;
      end
      sla = profile[state.profile];

      // elapsed time and accrual
      gap = report.timestamp[23:0] - state.last_time;
      elapsed = gap[23] ? 0 : longint'(gap);
      if (elapsed > 65535) elapsed = 65535;
      accrue_assured = (elapsed * longint'(sla.assured_rate)) >> 8;
      accrue_peak = (elapsed * longint'(sla.peak_rate)) >> 8;
      assured = longint'(state.assured_credit) + accrue_assured;
      peak = longint'(state.peak_credit) + accrue_peak;
      if (assured > CREDIT_MAX) assured = CREDIT_MAX;
      if (peak > CREDIT_MAX) peak = CREDIT_MAX;

      // grant bytes
      request = longint'(report.queue0) + longint'(report.queue1) + longint'(report.queue2) + longint'(report.queue3);
      granted = request;
      if (peak < granted) granted = peak;
      if (longint'(sla.max_grant) < granted) granted = sla.max_grant;
      state.last_time = report.timestamp[23:0];
      if (granted == 0) begin
        state.assured_credit = 20'(assured);
        state.peak_credit = 20'(peak);
        return 0;
      end
      fields.assured = (assured >= granted);
      state.peak_credit = 20'(peak - granted);
      state.assured_credit = fields.assured ? 20'(assured - granted) : 20'd0;

      // codewords and quanta
      codewords = (granted + info_bytes(state.mode) - 1) / info_bytes(state.mode);
      if (codewords > 63) codewords = 63;
      data_quanta = (codewords * line_bytes(state.mode) + bytes_per_quantum(state.mode) - 1) / bytes_per_quantum(state.mode);
      total = data_quanta + state.laser_on + state.laser_off + state.sync_time + sla.guard;
      if (total > MAX_LEN_TQ) begin
        total = MAX_LEN_TQ;
        clip = 1;
      end
      length = 32'(total);
      fields.llid = report.llid;
      fields.rate = rate_code(state.mode);
      fields.length = 16'(total);
      fields.bytes = 20'(granted);
      fields.codewords = 12'(codewords);
      fields.timestamp = report.timestamp;
      return 1;
    endfunction

    // a report handshake; placed = the time is held, so the search result is predicted now
    function void report_accepted(input report_t report, input longint cycle, input logic [31:0] now, input bit placed);
      llid_entry_t state;
      expectation item;
      nofit_marker marker;
      grant_t fields;
      int unsigned length;
      bit clip;
      bit is_dropped;
      bit search;
      logic [1:0] channels;
      logic [31:0] arrival;
      reports++;
      state = entry[report.llid];
      search = intake(report, state, fields, length, clip, is_dropped);
      entry[report.llid] = state;
      if (is_dropped) begin
        dropped++;
        return;
      end
      if (!search) begin
        noreqs++;
        return;
      end
      if (clip) clipped = 1;
      if (pending.size() != 0 && pending[$].placed && pending[$].candidates > 1) begin
        error("bench: a report followed an open two-way case");
      end
      item = new();
      item.order = next_order;
      item.candidates = 1;
      item.llid = report.llid;
      item.mode[0] = state.mode;
      item.fields[0] = fields;
      item.rtt[0] = state.rtt;
      item.entry_after[0] = state;
      item.accept_cycle = cycle;
      item.accept_time = now;
      item.lead = lead;
      item.guard = guard;
      item.placed = placed;
      item.found[0] = 1;
      if (placed) begin
        item.found[0] = predict(state.mode, length, now, channels, arrival);
        if (!item.found[0]) begin
          refund(report.llid, fields.bytes, fields.assured);
          nofits++;
          marker = new();
          marker.order = next_order;
          marker.llid = report.llid;
          marker.accept_cycle = cycle;
          markers.push_back(marker);
          if (verbose) $display("[%0t] model: no fit for llid %0d length %0d", $time, report.llid, length);
          return;
        end
        item.fields[0].channels = channels;
        item.fields[0].start = arrival - 32'(state.rtt);
        mark_span(channels, arrival, length, $sformatf("prediction for llid %0d", report.llid));
      end
      next_order++;
      pending.push_back(item);
    endfunction

    // a report that meets a configuration write of one entry word; both orders are allowed
    function void report_against_write(input report_t report, input int word, input logic [31:0] data,
                                       input longint cycle, input logic [31:0] now);
      llid_entry_t first_state;
      llid_entry_t second_state;
      expectation item;
      grant_t fields;
      int unsigned length;
      bit clip;
      bit is_dropped;
      logic [1:0] channels;
      logic [31:0] arrival;
      reports++;
      item = new();
      item.order = next_order;
      item.candidates = 2;
      item.llid = report.llid;
      item.accept_cycle = cycle;
      item.accept_time = now;
      item.placed = 1;

      // candidate 0: report first, then the write
      first_state = entry[report.llid];
      item.found[0] = intake(report, first_state, fields, length, clip, is_dropped);
      item.mode[0] = first_state.mode;
      item.rtt[0] = first_state.rtt;
      if (item.found[0]) begin
        void'(predict(first_state.mode, length, now, channels, arrival));
        fields.channels = channels;
        fields.start = arrival - 32'(first_state.rtt);
      end
      item.fields[0] = fields;
      item.entry_after[0] = entry_with_word(first_state, word, data);

      // candidate 1: the write first
      second_state = entry_with_word(entry[report.llid], word, data);
      item.found[1] = intake(report, second_state, fields, length, clip, is_dropped);
      item.mode[1] = second_state.mode;
      item.rtt[1] = second_state.rtt;
      if (item.found[1]) begin
        void'(predict(second_state.mode, length, now, channels, arrival));
        fields.channels = channels;
        fields.start = arrival - 32'(second_state.rtt);
      end
      item.fields[1] = fields;
      item.entry_after[1] = second_state;
      if (!item.found[0] || !item.found[1]) begin
        error("bench: a two-way case must give a grant in both orders");
      end
      next_order++;
      pending.push_back(item);
    endfunction

    function void refund(input logic [10:0] llid, input logic [19:0] bytes, input bit assured);
      longint value;
      value = longint'(entry[llid].peak_credit) + longint'(bytes);
      entry[llid].peak_credit = value > CREDIT_MAX ? 20'hFFFFF : 20'(value);
      if (assured) begin
        value = longint'(entry[llid].assured_credit) + longint'(bytes);
        entry[llid].assured_credit = value > CREDIT_MAX ? 20'hFFFFF : 20'(value);
      end
    endfunction

    // a report on this LLID must wait while its refund may still be in flight
    function bit llid_blocked(input logic [10:0] llid);
      foreach (markers[k]) begin
        if (markers[k].llid == llid) return 1;
      end
      return 0;
    endfunction

    function void retire_markers(input int unsigned order);
      for (int k = markers.size() - 1; k >= 0; k--) begin
        if (markers[k].order < order) markers.delete(k);
      end
    endfunction

    function void retire_all_markers();
      markers.delete();
    endfunction

    // ------------------------------------------------------------------
    // grant checks

    function bit fields_match(input grant_t seen, input grant_t expected, input bit with_place);
      if (seen.llid != expected.llid) return 0;
      if (seen.assured != expected.assured) return 0;
      if (seen.rate != expected.rate) return 0;
      if (seen.length != expected.length) return 0;
      if (seen.bytes != expected.bytes) return 0;
      if (seen.codewords != expected.codewords) return 0;
      if (seen.timestamp != expected.timestamp) return 0;
      if (with_place && (seen.start != expected.start || seen.channels != expected.channels)) return 0;
      return 1;
    endfunction

    // one grant handshake; visible = cycle in which it first showed, now = MPCP time then
    function void grant_seen(input grant_t seen, input longint cycle, input longint visible, input logic [31:0] now);
      expectation item;
      int choice;
      logic [31:0] arrival;
      checked++;
      if (old_arrival.size() != 0) prune_old(now);
      if (pending.size() == 0) begin
        error($sformatf("grant without a report: %s", grant_text(seen)));
        return;
      end
      item = pending.pop_front();
      retire_markers(item.order);
      grants++;
      latency_last = visible - item.accept_cycle;
      if (verbose) begin
        $display("[%0t] model: grant %s latency %0d", $time, grant_text(seen), latency_last);
      end

      // placed: exact match with one candidate
      if (item.placed) begin
        choice = -1;
        for (int k = 0; k < item.candidates; k++) begin
          if (choice < 0 && item.found[k] && fields_match(seen, item.fields[k], 1)) choice = k;
        end
        if (choice < 0) begin
          error($sformatf("grant mismatch\n    seen     %s\n    expected %s%s", grant_text(seen),
                          grant_text(item.fields[0]),
                          item.candidates > 1 ? {"\n    or       ", grant_text(item.fields[1])} : ""));
          return;
        end
        if (item.candidates > 1) begin
          candidate_seen[choice]++;
          last_choice = choice;
          entry[item.llid] = item.entry_after[choice];
          arrival = seen.start + 32'(item.rtt[choice]);
          mark_span(seen.channels, arrival, seen.length, $sformatf("grant for llid %0d", seen.llid));
        end else begin
          check_old_overlap(seen, item.rtt[0]);
        end
        return;
      end

      // time moving: fields exact, placement by rule
      if (!fields_match(seen, item.fields[0], 0)) begin
        error($sformatf("grant mismatch\n    seen     %s\n    expected %s", grant_text(seen), grant_text(item.fields[0])));
        return;
      end
      check_placement(item, seen, now);
    endfunction

    function void check_old_overlap(input grant_t seen, input logic [15:0] rtt);
      logic [31:0] arrival;
      arrival = seen.start + 32'(rtt);
      for (int k = 0; k < old_arrival.size(); k++) begin
        if ((old_channels[k] & seen.channels) == 2'b00) continue;
        if (time_diff(old_arrival[k] + 32'(old_length[k]), arrival) > 0 &&
            time_diff(arrival + 32'(seen.length), old_arrival[k]) > 0) begin
          error($sformatf("grant for llid %0d overlaps a span granted before the core reset at %08h",
                          seen.llid, old_arrival[k]));
          return;
        end
      end
    endfunction

    // placement with the time moving: after the lead from the report, inside the horizon, earliest
    function void check_placement(input expectation item, input grant_t seen, input logic [31:0] now);
      logic [31:0] arrival;
      logic [31:0] lower;
      logic [31:0] position;
      logic [2:0] mode;
      int unsigned length;
      string who;
      mode = item.mode[0];
      length = seen.length;
      arrival = seen.start + 32'(item.rtt[0]);
      lower = now + 32'(item.lead);
      who = $sformatf("grant for llid %0d (%s, arrival %08h, length %0d)", seen.llid, mode_name(mode), arrival, length);
      case (mode)
        MODE_50G_CH1: if (seen.channels != 2'b10) error($sformatf("%s on channels %b", who, seen.channels));
        MODE_50G_EITHER: if (seen.channels != 2'b01 && seen.channels != 2'b10) error($sformatf("%s on channels %b", who, seen.channels));
        MODE_50G_BONDED: if (seen.channels != 2'b11) error($sformatf("%s on channels %b", who, seen.channels));
        default: if (seen.channels != 2'b01) error($sformatf("%s on channels %b", who, seen.channels));
      endcase
      if (time_diff(arrival, item.accept_time + 32'(item.lead)) < 0) begin
        error($sformatf("%s lies before the report time %08h plus the lead", who, item.accept_time));
      end
      if (time_diff(horizon_end(now, item.guard), arrival + 32'(length)) < 0) begin
        error($sformatf("%s ends past the horizon of time %08h", who, now));
      end

      // no earlier fit from the grant time on
      if (time_diff(arrival, lower) > 0) begin
        if (mode == MODE_50G_EITHER) begin
          if (find_fit(2'b01, lower, arrival + 32'(length) - (seen.channels[0] ? 32'd1 : 32'd0), length, position)) begin
            error($sformatf("%s: channel 0 fits earlier at %08h", who, position));
          end
          if (find_fit(2'b10, lower, arrival + 32'(length) - 32'd1, length, position)) begin
            error($sformatf("%s: channel 1 fits earlier at %08h", who, position));
          end
        end else if (find_fit(seen.channels, lower, arrival + 32'(length) - 32'd1, length, position)) begin
          error($sformatf("%s: an earlier fit at %08h", who, position));
        end
      end else if (mode == MODE_50G_EITHER && seen.channels == 2'b10 && arrival == lower) begin
        if (find_fit(2'b01, lower, arrival + 32'(length), length, position)) begin
          error($sformatf("%s: channel 0 fits at the same quantum", who));
        end
      end
      mark_span(seen.channels, arrival, length, who);
    endfunction

    // every report left without a grant when the scheduler is idle
    function void drain(input string where);
      while (pending.size() != 0) begin
        error($sformatf("%s: no grant for the report on llid %0d accepted in cycle %0d (%s)", where,
                        pending[0].llid, pending[0].accept_cycle, grant_text(pending[0].fields[0])));
        void'(pending.pop_front());
      end
      retire_all_markers();
    endfunction

  endclass

endpackage
