// Timeline maps and search control
module zdba_timeline #(
  parameter int SEARCH_LANES = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,
  input  logic [31:0]             mpcp_time,
  output logic [31:0]             now_time,
  input  logic [15:0]             lead,
  input  logic [15:0]             horizon_guard,
  output logic                    init_done,
  input  logic                    req_valid,
  input  zdba_pkg::search_req_t   req,
  output logic                    req_ready,
  input  logic [2:0]              grant_free,
  output logic                    res_valid,
  output zdba_pkg::search_res_t   res,
  output logic                    refund_valid,
  output logic [10:0]             refund_llid,
  output logic [19:0]             refund_bytes,
  output logic                    refund_assured,
  input  logic                    refund_ready,
  input  logic                    map_rd_valid,
  input  logic                    map_rd_channel,
  input  logic [9:0]              map_rd_word,
  input  logic                    map_rd_half,
  output logic                    map_rd_ready,
  output logic                    map_rd_done,
  output logic [31:0]             map_rd_data
);

  import zdba_pkg::*;

  localparam int LANES = SEARCH_LANES;
  localparam int GAP_BITS = 12;

  function automatic logic [1:0] length_class(input logic [8:0] length);
    if (length[8]) begin
      return 2'd3;
    end else if (length[7]) begin
      return 2'd2;
    end else if (length[6]) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // boundary register and search base
  logic [31:0] now_reg;
  logic [25:0] now_word;
  logic [31:0] base;

  always_ff @(posedge clk) begin
    now_reg <= mpcp_time;
    base <= now_reg + {16'd0, lead};
  end

  assign now_time = now_reg;
  assign now_word = now_reg[31:6];

  // map clear after reset
  logic [6:0] init_row;
  logic       init_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      init_finished <= 1'b0;
    end else if (!init_finished) begin
      init_row <= init_row + 7'd1;
      if (init_row == 7'd127) begin
        init_finished <= 1'b1;
      end
    end
  end

  assign init_done = init_finished;

  // expiry clearing
  logic [25:0] clear_word;
  logic [25:0] clear_gap;
  logic        clear_want;
  logic        clear_wide;
  logic        clear_last;
  logic        do_clear;

  assign clear_gap = now_word - clear_word;

  // Clear eight words, one in every bank, at an edge when all eight lie behind now. Under full load clearing
  // can get as few as one edge in four, and one word an edge would fall behind a time that moves 64 TQ a cycle.
  always_ff @(posedge clk) begin
    if (!init_finished) begin
      clear_want <= 1'b0;
      clear_wide <= 1'b0;
    end else if (do_clear && clear_wide) begin
      clear_want <= !clear_gap[25] && clear_gap > 26'd9;
      clear_wide <= !clear_gap[25] && clear_gap > 26'd16;
    end else if (do_clear) begin
      clear_want <= !clear_gap[25] && clear_gap > 26'd2;
      clear_wide <= !clear_gap[25] && clear_gap > 26'd9;
    end else begin
      clear_want <= !clear_gap[25] && clear_gap > 26'd1;
      clear_wide <= !clear_gap[25] && clear_gap > 26'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (!init_finished) begin
      clear_word <= now_word - 26'd1;
    end else if (do_clear && clear_wide) begin
      clear_word <= clear_word + 26'd8;
    end else if (do_clear) begin
      clear_word <= clear_word + 26'd1;
    end
  end

  // Keep the first word to clear (clear_word + 1) and the row after it in registers, so that no add
  // lies on the bank address path.
  logic [9:0]      clear_first;
  logic [9:0]      clear_first_next;
  logic [6:0]      clear_row_after;
  logic [7:0][6:0] clear_bank_row;

  always_comb begin
    if (!init_finished) begin
      clear_first_next = now_word[9:0];
    end else if (do_clear && clear_wide) begin
      clear_first_next = clear_first + 10'd8;
    end else if (do_clear) begin
      clear_first_next = clear_first + 10'd1;
    end else begin
      clear_first_next = clear_first;
    end
  end

  always_ff @(posedge clk) begin
    clear_first <= clear_first_next;
    clear_row_after <= clear_first_next[9:3] + 7'd1;
  end

  // take each bank's row from the eight words after clear_word
  for (genvar bank = 0; bank < 8; bank++) begin : g_clear_row
    assign clear_bank_row[bank] = 4'(bank) < 4'(clear_first[2:0]) ? clear_row_after : clear_first[9:3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_last <= 1'b0;
    end else begin
      clear_last <= do_clear;
    end
  end

  // horizon pipeline
  logic [25:0] horizon_now;
  logic [25:0] horizon_clear;
  logic [25:0] horizon_word;
  logic [31:0] horizon;
  logic [31:0] horizon_held;
  logic [25:0] horizon_less;

  logic [25:0] horizon_order;

  assign horizon_order = horizon_clear - horizon_now;

  always_ff @(posedge clk) begin
    horizon_now <= now_word + 26'd1023;
    horizon_clear <= clear_word + 26'd1024;
    horizon_word <= horizon_order[25] ? horizon_clear : horizon_now;
    horizon <= {horizon_word, 6'd0} - {16'd0, horizon_guard};
    horizon_held <= horizon;
    horizon_less <= horizon[31:6] - 26'(LANES);
  end

  // first-free pointers, latest and shortest resume entries
  logic [1:0][31:0]      first_free;
  logic [1:0][3:0][31:0] resume_time;
  logic [1:0][3:0][8:0]  resume_length;
  logic [1:0][3:0]       resume_valid;
  logic [1:0][3:0][31:0] shortest_time;
  logic [1:0][3:0][8:0]  shortest_length;
  logic [1:0][3:0]       shortest_valid;

  // start candidates
  logic [1:0][3:0][31:0] early_start;
  logic [1:0][3:0][31:0] late_start;
  logic [1:0][3:0]       late_valid;
  logic [1:0][3:0][8:0]  late_length;
  logic [1:0][3:0][31:0] late_short_start;
  logic [1:0][3:0]       late_short_valid;
  logic [1:0][3:0][8:0]  late_short_length;

  for (genvar channel = 0; channel < 2; channel++) begin : g_candidate
    logic [3:0][31:0] pool;
    logic [3:0][3:0] ahead;
    logic [3:0][31:0] early_next;

    assign pool = {resume_time[channel][2:0], first_free[channel]};

    // compare every pair of pointers once
    for (genvar left = 0; left < 4; left++) begin : g_left
      for (genvar right = 0; right < 4; right++) begin : g_right
        if (left < right) begin : g_lower
          logic [31:0] difference;
          assign difference = pool[left] - pool[right];
          assign ahead[left][right] = !difference[31];
          assign ahead[right][left] = difference[31] || difference == '0;
        end else if (left == right) begin : g_same
          assign ahead[left][right] = 1'b1;
        end
      end
    end

    // take the latest of the pointer and the valid lower-class entries
    for (genvar class_index = 0; class_index < 4; class_index++) begin : g_class
      logic [3:0] enable;
      logic [3:0] wins;
      logic taken;
      always_comb begin
        enable[0] = 1'b1;
        for (int entry = 1; entry < 4; entry++) begin
          enable[entry] = entry <= class_index && resume_valid[channel][entry-1];
        end
        early_next[class_index] = '0;
        taken = 1'b0;
        for (int entry = 0; entry < 4; entry++) begin
          wins[entry] = enable[entry];
          for (int other = 0; other < 4; other++) begin
            if (other != entry && enable[other] && !ahead[entry][other]) begin
              wins[entry] = 1'b0;
            end
          end
          if (wins[entry] && !taken) begin
            early_next[class_index] = pool[entry];
          end
          taken = taken || wins[entry];
        end
      end
    end

    always_ff @(posedge clk) begin
      early_start[channel] <= early_next;
    end

    // add each class's own two entries one stage later
    for (genvar class_index = 0; class_index < 4; class_index++) begin : g_late
      logic [31:0] difference;
      logic [31:0] short_difference;
      assign difference = resume_time[channel][class_index] - early_start[channel][class_index];
      assign short_difference = shortest_time[channel][class_index] - early_start[channel][class_index];
      always_ff @(posedge clk) begin
        late_start[channel][class_index] <= !difference[31] && difference != '0 ? resume_time[channel][class_index] : early_start[channel][class_index];
        late_valid[channel][class_index] <= resume_valid[channel][class_index];
        late_length[channel][class_index] <= resume_length[channel][class_index];
        late_short_start[channel][class_index] <= !short_difference[31] && short_difference != '0
                                                  ? shortest_time[channel][class_index] : early_start[channel][class_index];
        late_short_valid[channel][class_index] <= shortest_valid[channel][class_index];
        late_short_length[channel][class_index] <= shortest_length[channel][class_index];
      end
    end
  end

  // start selection from the queue head
  logic [1:0]               request_class;
  logic [1:0][31:0]         single_start;
  logic [1:0][31:0]         head_start;
  logic [2:0]               head_held;
  logic                     pair_ready;
  logic [1:0][1:0][31:0]    pair_source;
  logic [1:0][31:0]         bonded_start;
  logic [1:0][25:0]         either_gap;
  logic [1:0][1:0][31:0]    either_free;
  logic [1:0][25:0]         either_word;
  logic [1:0][1:0][GAP_BITS-1:0] either_start_gap;
  logic [1:0][1:0][5:0]     either_offset;
  logic [25:0]              start_word;
  logic [1:0][GAP_BITS-1:0] start_gap;
  logic [1:0][5:0]          start_offset;
  logic [1:0]               start_enable;
  logic [1:0]               start_read;
  logic                     start_bonded;
  logic [5:0]               start_span_extend;
  logic [4:0]               start_span_add;
  logic                     start_fit_enable;

  assign request_class = length_class(req.length);

  // prefer the latest entry of the class, then the shortest, where the length allows
  for (genvar channel = 0; channel < 2; channel++) begin : g_single
    logic latest_fits;
    logic shortest_fits;
    assign latest_fits = late_valid[channel][request_class] && late_length[channel][request_class] <= req.length;
    assign shortest_fits = late_short_valid[channel][request_class] && late_short_length[channel][request_class] <= req.length;
    always_comb begin
      if (latest_fits) begin
        single_start[channel] = late_start[channel][request_class];
      end else if (shortest_fits) begin
        single_start[channel] = late_short_start[channel][request_class];
      end else begin
        single_start[channel] = early_start[channel][request_class];
      end
    end
  end

  // Register the head request's starts, so that no length compare lies on the read address path. A
  // request that starts in the cycle after it reached the head takes the early start of its class instead.
  always_ff @(posedge clk) begin
    head_start <= single_start;
  end

  // Form bonded and either-channel starts from two sources, the first-free pointers (source 0) and the
  // head request's registered starts (source 1). Source 1 is used once the head has waited three edges,
  // when both of its stages hold that request, and source 0 serves a request that starts sooner.
  assign pair_ready = head_held[2];
  assign pair_source[0] = first_free;
  assign pair_source[1] = head_start;

  for (genvar source = 0; source < 2; source++) begin : g_pair
    always_ff @(posedge clk) begin
      logic [31:0] difference;
      difference = pair_source[source][1] - pair_source[source][0];
      bonded_start[source] <= !difference[31] ? pair_source[source][1] : pair_source[source][0];
      either_gap[source] <= pair_source[source][1][31:6] - pair_source[source][0][31:6];
      either_free[source] <= pair_source[source];
    end

    always_ff @(posedge clk) begin
      logic [25:0] magnitude;
      logic [GAP_BITS-1:0] limited;
      magnitude = either_gap[source][25] ? -either_gap[source] : either_gap[source];
      limited = magnitude >= 26'(2 ** (GAP_BITS - 1) - 1) ? GAP_BITS'(2 ** (GAP_BITS - 1) - 1) : GAP_BITS'(magnitude);
      either_offset[source][0] <= either_free[source][0][5:0];
      either_offset[source][1] <= either_free[source][1][5:0];
      if (either_gap[source][25]) begin
        either_word[source] <= either_free[source][1][31:6];
        either_start_gap[source][0] <= limited;
        either_start_gap[source][1] <= '0;
      end else begin
        either_word[source] <= either_free[source][0][31:6];
        either_start_gap[source][0] <= '0;
        either_start_gap[source][1] <= limited;
      end
    end
  end

  // single-channel starts at the read
  logic [1:0][31:0] channel_start;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel_start
    assign channel_start[channel] = head_held[0] ? head_start[channel] : early_start[channel][request_class];
  end

  always_comb begin
    start_word = channel_start[0][31:6];
    start_gap = '0;
    start_offset[0] = channel_start[0][5:0];
    start_offset[1] = channel_start[1][5:0];
    start_enable = 2'b00;
    start_read = 2'b00;
    start_bonded = 1'b0;
    case (req.mode)
      MODE_10G_CH0, MODE_25G_CH0, MODE_50G_CH0: begin
        start_enable = 2'b01;
        start_read = 2'b01;
      end
      MODE_50G_CH1: begin
        start_word = channel_start[1][31:6];
        start_enable = 2'b10;
        start_read = 2'b10;
      end
      MODE_50G_EITHER: begin
        start_word = either_word[pair_ready];
        start_gap = either_start_gap[pair_ready];
        start_offset = either_offset[pair_ready];
        start_enable = 2'b11;
        start_read = 2'b11;
      end
      MODE_50G_BONDED: begin
        start_word = bonded_start[pair_ready][31:6];
        start_offset[0] = bonded_start[pair_ready][5:0];
        start_enable = 2'b01;
        start_read = 2'b11;
        start_bonded = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // split L = 2^m + d for the lane levels: every level below m extends, and adds again where d has a one
  always_comb begin
    start_fit_enable = req.length <= 9'd64;
    for (int level = 0; level < 6; level++) begin
      start_span_extend[level] = |(req.length[6:0] >> (level + 1));
    end
    for (int level = 0; level < 5; level++) begin
      start_span_add[level] = req.length[level] && start_span_extend[level];
    end
  end

  // search state
  search_req_t              search_request;
  logic [1:0]               search_enable;
  logic [1:0]               search_read;
  logic                     search_bonded;
  logic [5:0]               search_end_bit;
  logic [63:0]              search_end_mask;
  logic [1:0][63:0]         search_start_mask;
  logic [LANES-1:0]         lane_bonded;
  logic [LANES-1:0][1:0][3:0][5:0] lane_span_extend;
  logic [LANES-1:0][1:0][3:0][4:0] lane_span_add;
  logic [LANES-1:0][1:0]    lane_fit_enable;
  logic [LANES-1:0][11:0]   search_base_word;
  logic [63:0]              search_base_bits;
  logic [LANES-1:0][11:0]   lead_lane_word;
  logic [5:0]               lead_low;
  logic [5:0]               base_bit;
  logic                     busy;

  // Register LEAD less each lane's word offset ahead of the base sum, so the base taken at the read edge
  // needs one add. A change of LEAD reaches that base one cycle late.
  always_ff @(posedge clk) begin
    lead_low <= lead[5:0];
    for (int lane = 0; lane < LANES; lane++) begin
      lead_lane_word[lane] <= 12'(lead[15:6]) - 12'(lane);
    end
  end

  assign base_bit = now_reg[5:0] + lead_low;
  logic [25:0]              scan_word;
  logic [25:0]              scan_end_gap;
  logic [1:0][GAP_BITS-1:0] scan_start_gap;
  logic                     more;

  // slot arbitration
  logic start;
  logic continue_want;
  logic do_continue;
  logic map_accept;
  logic write_valid;
  logic win_done;
  logic win_found;
  logic [1:0] win_channels;
  logic [31:0] win_arrival;
  logic [1:0][63:0] win_old_start;
  logic [1:0][63:0] win_old_end;

  assign more = !scan_end_gap[25] && (scan_end_gap != '0 || search_end_bit != '0);
  assign continue_want = busy && !win_done && more;

  assign req_ready = init_finished && !write_valid && (!busy || win_done) && grant_free >= 3'd2
                     && !(refund_valid && !refund_ready) && !(win_done && !win_found);
  assign start = req_valid && req_ready;

  // count the edges that the head request has waited, up to three
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_held <= '0;
    end else if (req_valid && !start) begin
      head_held <= {head_held[1:0], 1'b1};
    end else begin
      head_held <= '0;
    end
  end

  // give clearing the slot ahead of a continuing scan, but never twice running
  assign do_clear = clear_want && !write_valid && !start && !(busy && clear_last);
  assign map_accept = map_rd_valid && init_finished && !write_valid && !start && !do_clear && !(win_done && win_found);
  assign do_continue = continue_want && !write_valid && !do_clear && !map_accept;
  assign map_rd_ready = map_accept;

  // bank rows of the window
  logic [25:0]      window_word;
  logic [6:0]       window_row;
  logic [6:0]       window_row_next;
  logic [7:0]       window_bank;
  logic [7:0][6:0]  bank_row;
  logic [1:0]       window_read;

  assign window_word = start ? start_word : scan_word;
  assign window_row = window_word[9:3];
  assign window_row_next = window_row + 7'd1;
  assign window_read = start ? start_read : search_read;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_row
    logic [2:0] offset;
    assign offset = 3'(bank) - window_word[2:0];
    assign window_bank[bank] = 4'(offset) < 4'(LANES);
    assign bank_row[bank] = 3'(bank) < window_word[2:0] ? window_row_next : window_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (win_done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      search_request <= req;
      search_enable <= start_enable;
      search_read <= start_read;
      search_bonded <= start_bonded;
      search_end_bit <= horizon_held[5:0];
      search_end_mask <= ~64'd0 << horizon_held[5:0];
      search_start_mask[0] <= ~(~64'd0 << start_offset[0]);
      search_start_mask[1] <= ~(~64'd0 << start_offset[1]);
      search_base_bits <= ~(~64'd0 << base_bit);
      for (int lane = 0; lane < LANES; lane++) begin
        search_base_word[lane] <= 12'((now_reg[17:0] + {lead_lane_word[lane], lead_low}) >> 6);
      end
    end
  end

  // Give every lane its own copy of the search constants, because each bit drives a whole lane's word.
  // The run controls have a copy per channel and quarter word.
  always_ff @(posedge clk) begin
    if (start) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_bonded[lane] <= start_bonded;
        lane_span_extend[lane] <= {8{start_span_extend}};
        lane_span_add[lane] <= {8{start_span_add}};
        lane_fit_enable[lane] <= {2{start_fit_enable}};
      end
    end
  end

  // read register and scan position
  logic                     read_valid;
  logic                     read_first;
  logic [25:0]              read_word;
  logic [LANES-1:0][3:0]    read_below_base;
  logic [LANES-1:0][3:0]    read_at_base;
  logic [LANES-1:0][3:0]    read_past_end;
  logic [LANES-1:0][3:0]    read_at_end;
  logic [1:0][LANES-1:0][1:0] read_before_start;
  logic [1:0][LANES-1:0][1:0] read_at_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= start || do_continue;
    end
  end

  always_ff @(posedge clk) begin
    if (start || do_continue) begin
      read_first <= start;
      read_word <= window_word;
      scan_word <= window_word + 26'(LANES);
      if (start) begin
        scan_end_gap <= horizon_less - start_word;
        scan_start_gap[0] <= start_gap[0] - GAP_BITS'(LANES);
        scan_start_gap[1] <= start_gap[1] - GAP_BITS'(LANES);
      end else begin
        scan_end_gap <= scan_end_gap - 26'(LANES);
        scan_start_gap[0] <= scan_start_gap[0] - GAP_BITS'(LANES);
        scan_start_gap[1] <= scan_start_gap[1] - GAP_BITS'(LANES);
      end
    end
  end

  // Decide at the read edge which lanes lie past or on the horizon word, so the rotation stage only
  // selects masks. Every flag has a copy per channel and half word, because each copy drives 32 mask gates.
  // The first window compares the start with (horizon - lane), which is no deeper than the gap itself.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_end_flag
    logic [25:0] horizon_lane;
    logic [25:0] first_gap;
    logic [25:0] next_gap;
    assign horizon_lane = horizon_held[31:6] - 26'(lane);
    assign first_gap = horizon_lane - start_word;
    assign next_gap = scan_end_gap - 26'(lane);
    always_ff @(posedge clk) begin
      if (start) begin
        read_past_end[lane] <= {4{first_gap[25]}};
        read_at_end[lane] <= {4{horizon_lane == start_word}};
      end else if (do_continue) begin
        read_past_end[lane] <= {4{next_gap[25]}};
        read_at_end[lane] <= {4{scan_end_gap == 26'(lane)}};
      end
    end
  end

  // Mark lanes below the base taken at the first read. The start candidates come from a base several cycles
  // old, and time can move 64 TQ per cycle, so they alone may lie below now + LEAD. Twelve bits of word
  // number suffice because every window lies within about 1100 words of that base.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_base_flag
    logic [11:0] first_base;
    logic [11:0] first_gap;
    logic [11:0] next_gap;
    assign first_base = 12'((now_reg[17:0] + {lead_lane_word[lane], lead_low}) >> 6);
    assign first_gap = start_word[11:0] - first_base;
    assign next_gap = scan_word[11:0] - search_base_word[lane];
    always_ff @(posedge clk) begin
      if (start) begin
        read_below_base[lane] <= {4{first_gap[11] && first_gap != '0}};
        read_at_base[lane] <= {4{first_gap == '0}};
      end else if (do_continue) begin
        read_below_base[lane] <= {4{next_gap[11] && next_gap != '0}};
        read_at_base[lane] <= {4{next_gap == '0}};
      end
    end
  end

  // mark lanes wholly or partly before each channel's start, or on a channel not searched
  for (genvar channel = 0; channel < 2; channel++) begin : g_start_flag
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [GAP_BITS-1:0] first_gap;
      logic [GAP_BITS-1:0] next_gap;
      logic                first_off;
      logic                next_off;
      assign first_gap = start_gap[channel] - GAP_BITS'(lane);
      assign next_gap = scan_start_gap[channel] - GAP_BITS'(lane);
      assign first_off = !start_enable[channel] || (!first_gap[GAP_BITS-1] && first_gap != '0);
      assign next_off = !search_enable[channel] || (!next_gap[GAP_BITS-1] && next_gap != '0);
      always_ff @(posedge clk) begin
        if (start) begin
          read_before_start[channel][lane] <= {2{first_off}};
          read_at_start[channel][lane] <= {2{first_gap == '0}};
        end else if (do_continue) begin
          read_before_start[channel][lane] <= {2{next_off}};
          read_at_start[channel][lane] <= {2{next_gap == '0}};
        end
      end
    end
  end

  // map banks
  logic [1:0][7:0][63:0] bank_data;
  logic [1:0][7:0]       bank_enable;
  logic [7:0][6:0]       bank_address;
  logic                  bank_write;
  logic [1:0][7:0][63:0] write_data;
  logic [1:0][7:0]       write_enable;
  logic [7:0][6:0]       write_row;

  assign bank_write = !init_finished || write_valid || do_clear;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (!init_finished) begin
          bank_enable[channel][bank] = 1'b1;
        end else if (write_valid) begin
          bank_enable[channel][bank] = write_enable[channel][bank];
        end else if (do_clear) begin
          bank_enable[channel][bank] = clear_wide || clear_first[2:0] == 3'(bank);
        end else if (map_accept) begin
          bank_enable[channel][bank] = map_rd_word[2:0] == 3'(bank) && map_rd_channel == 1'(channel);
        end else begin
          bank_enable[channel][bank] = (start || do_continue) && window_bank[bank] && window_read[channel];
        end
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (!init_finished) begin
        bank_address[bank] = init_row;
      end else if (write_valid) begin
        bank_address[bank] = write_row[bank];
      end else if (do_clear) begin
        bank_address[bank] = clear_bank_row[bank];
      end else if (map_accept) begin
        bank_address[bank] = map_rd_word[9:3];
      end else begin
        bank_address[bank] = bank_row[bank];
      end
    end
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_map
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      zdba_sram_128x64 u_sram (
        .clk       (clk),
        .scan_mode (scan_mode),
        .ce        (bank_enable[channel][bank]),
        .we        (bank_write),
        .addr      (bank_address[bank]),
        .wdata     (write_data[channel][bank]),
        .rdata     (bank_data[channel][bank])
      );
    end
  end

  logic [1:0][7:0][63:0] span_data;
  logic [1:0][7:0]       span_enable;
  logic [7:0][6:0]       span_row;

  // rotate words into lane order with the pending span ORed in
  logic [1:0][7:0][63:0]       forward_data;
  logic [1:0][LANES-1:0][63:0] lane_raw;
  logic [1:0][LANES-1:0][63:0] lane_word;

  logic [1:0][7:0]             forward_hit;

  // mark banks whose first-window read lands one edge before the previous span is written,
  // so that span is ORed into the words read
  for (genvar channel = 0; channel < 2; channel++) begin : g_forward
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      always_ff @(posedge clk) begin
        forward_hit[channel][bank] <= start && win_done && span_enable[channel][bank] && span_row[bank] == bank_row[bank];
      end
      assign forward_data[channel][bank] = bank_data[channel][bank] | ({64{forward_hit[channel][bank]}} & write_data[channel][bank]);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rotate
    logic [2:0] bank;
    assign bank = read_word[2:0] + 3'(lane);

    for (genvar channel = 0; channel < 2; channel++) begin : g_channel
      logic [63:0] start_mask;
      logic [63:0] base_mask;
      logic [63:0] horizon_mask;
      assign lane_raw[channel][lane] = forward_data[channel][bank];

      for (genvar half = 0; half < 2; half++) begin : g_half
        // treat quanta before the channel's start, or on a channel not searched, as granted
        always_comb begin
          if (read_before_start[channel][lane][half]) begin
            start_mask[half * 32 +: 32] = ~32'd0;
          end else if (read_at_start[channel][lane][half]) begin
            start_mask[half * 32 +: 32] = search_start_mask[channel][half * 32 +: 32];
          end else begin
            start_mask[half * 32 +: 32] = '0;
          end
        end

        // treat quanta below the search base as granted
        always_comb begin
          if (read_below_base[lane][channel * 2 + half]) begin
            base_mask[half * 32 +: 32] = ~32'd0;
          end else if (read_at_base[lane][channel * 2 + half]) begin
            base_mask[half * 32 +: 32] = search_base_bits[half * 32 +: 32];
          end else begin
            base_mask[half * 32 +: 32] = '0;
          end
        end

        // treat quanta at or after the horizon as granted
        always_comb begin
          if (read_past_end[lane][channel * 2 + half]) begin
            horizon_mask[half * 32 +: 32] = ~32'd0;
          end else if (read_at_end[lane][channel * 2 + half]) begin
            horizon_mask[half * 32 +: 32] = search_end_mask[half * 32 +: 32];
          end else begin
            horizon_mask[half * 32 +: 32] = '0;
          end
        end
      end

      if (channel == 0) begin : g_first
        assign lane_word[channel][lane] = forward_data[0][bank] | ({64{lane_bonded[lane]}} & forward_data[1][bank])
                                          | start_mask | base_mask | horizon_mask;
      end else begin : g_second
        assign lane_word[channel][lane] = forward_data[1][bank] | start_mask | base_mask | horizon_mask;
      end
    end
  end

  logic                        rotate_valid;
  logic                        rotate_first;
  logic                        rotate_last;
  logic [25:0]                 rotate_word;
  logic [1:0][LANES-1:0][63:0] rotate_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    rotate_first <= read_first;
    rotate_last <= !more;
    rotate_word <= read_word;
    rotate_raw <= lane_raw;
  end

  // lanes
  logic [1:0][LANES-1:0][6:0] low_run;
  logic [1:0][LANES-1:0][6:0] high_run;
  logic [1:0][LANES-1:0]      all_free;
  logic [1:0][LANES-1:0]      fit_found;
  logic [1:0][LANES-1:0][5:0] fit_position;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0][6:0] lane_low;
    logic [1:0][6:0] lane_high;
    logic [1:0]      lane_free;
    logic [1:0]      lane_fit;
    logic [1:0][5:0] lane_position;

    zdba_search_lane u_lane (
      .clk          (clk),
      .lane_word    ({lane_word[1][lane], lane_word[0][lane]}),
      .span_extend  (lane_span_extend[lane]),
      .span_add     (lane_span_add[lane]),
      .fit_enable   (lane_fit_enable[lane]),
      .low_run      (lane_low),
      .high_run     (lane_high),
      .all_free     (lane_free),
      .fit_found    (lane_fit),
      .fit_position (lane_position)
    );

    for (genvar channel = 0; channel < 2; channel++) begin : g_channel
      assign low_run[channel][lane] = lane_low[channel];
      assign high_run[channel][lane] = lane_high[channel];
      assign all_free[channel][lane] = lane_free[channel];
      assign fit_found[channel][lane] = lane_fit[channel];
      assign fit_position[channel][lane] = lane_position[channel];
    end
  end

  zdba_search_combine #(
    .LANES (LANES)
  ) u_combine (
    .clk          (clk),
    .rst_n        (rst_n),
    .window_valid (rotate_valid),
    .window_first (rotate_first),
    .window_last  (rotate_last),
    .window_word  (rotate_word),
    .raw_word     (rotate_raw),
    .low_run      (low_run),
    .high_run     (high_run),
    .all_free     (all_free),
    .fit_found    (fit_found),
    .fit_position (fit_position),
    .length       (search_request.length),
    .bonded       (search_bonded),
    .done         (win_done),
    .found        (win_found),
    .channels     (win_channels),
    .arrival      (win_arrival),
    .old_start    (win_old_start),
    .old_end      (win_old_end)
  );

  // result
  assign res_valid = win_done;
  assign res.found = win_found;
  assign res.channels = win_channels;
  assign res.arrival = win_arrival;
  assign res.request = search_request;

  // build the span's write data per bank

  always_comb begin
    logic [25:0] first_word;
    logic [5:0] first_bit;
    logic [9:0] span_end;
    logic [2:0] word_count;
    logic [5:0] last_bit;
    logic [2:0] offset;
    logic [63:0] mask;
    first_word = win_arrival[31:6];
    first_bit = win_arrival[5:0];
    span_end = 10'(first_bit) + 10'(search_request.length) - 10'd1;
    word_count = span_end[8:6];
    last_bit = span_end[5:0];
    for (int bank = 0; bank < 8; bank++) begin
      offset = 3'(bank) - first_word[2:0];
      span_row[bank] = 3'(bank) < first_word[2:0] ? first_word[9:3] + 7'd1 : first_word[9:3];
      mask = ~64'd0;
      if (offset == 3'd0) begin
        mask = mask & (~64'd0 << first_bit);
      end
      if (offset == word_count) begin
        mask = mask & (~64'd0 >> (6'd63 - last_bit));
      end
      for (int channel = 0; channel < 2; channel++) begin
        span_enable[channel][bank] = win_found && win_channels[channel] && offset <= word_count;
        span_data[channel][bank] = mask;
        if (offset == 3'd0) begin
          span_data[channel][bank] = span_data[channel][bank] | win_old_start[channel];
        end
        if (offset == word_count) begin
          span_data[channel][bank] = span_data[channel][bank] | win_old_end[channel];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= win_done && win_found;
    end
  end

  always_ff @(posedge clk) begin
    if (win_done && win_found) begin
      write_enable <= span_enable;
      write_row <= span_row;
    end
  end

  // Clear the write data once its write edge has passed, so that the banks take it as it stands and clearing
  // writes zeros without a select in front of the SRAM data pins and their scan bypass.
  always_ff @(posedge clk) begin
    if (win_done && win_found) begin
      write_data <= span_data;
    end else begin
      write_data <= '0;
    end
  end

  // advance the pointers after each grant
  logic [31:0] grant_end;
  logic [1:0]  grant_class;

  assign grant_end = win_arrival + 32'(search_request.length);
  assign grant_class = length_class(search_request.length);

  for (genvar channel = 0; channel < 2; channel++) begin : g_pointer
    logic [31:0] from_free;
    logic [31:0] from_base;
    logic [31:0] behind_base;
    logic granted;
    logic adjoins;
    assign from_free = win_arrival - first_free[channel];
    assign from_base = win_arrival - base;
    assign behind_base = first_free[channel] - base;
    assign granted = win_done && win_found && win_channels[channel];

    // Take a grant at or before max(base, F) by comparing p with each in parallel, not with their maximum, to
    // keep one subtraction on the path. Base counts too, because F can trail base by a cycle after a time step.
    assign adjoins = from_free[31] || from_free == '0 || from_base[31] || from_base == '0;

    always_ff @(posedge clk) begin
      if (!init_finished) begin
        first_free[channel] <= base;
      end else if (granted && adjoins) begin
        first_free[channel] <= grant_end;
      end else if (behind_base[31]) begin
        first_free[channel] <= base;
      end
    end

    for (genvar class_index = 0; class_index < 4; class_index++) begin : g_resume
      logic [31:0] ahead_of_now;
      logic [31:0] short_ahead_of_now;
      logic        booked;
      logic        shorter;
      assign ahead_of_now = resume_time[channel][class_index] - now_reg;
      assign short_ahead_of_now = shortest_time[channel][class_index] - now_reg;
      assign booked = granted && !search_bonded && grant_class == 2'(class_index);
      assign shorter = !shortest_valid[channel][class_index] || search_request.length <= shortest_length[channel][class_index];

      always_ff @(posedge clk) begin
        if (!init_finished) begin
          resume_valid[channel][class_index] <= 1'b0;
        end else if (booked) begin
          resume_valid[channel][class_index] <= 1'b1;
        end else if (ahead_of_now[31] || ahead_of_now == '0) begin
          resume_valid[channel][class_index] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (booked) begin
          resume_time[channel][class_index] <= grant_end;
          resume_length[channel][class_index] <= search_request.length;
        end
      end

      // keep the entry of the shortest request until it expires, for requests shorter than the latest
      always_ff @(posedge clk) begin
        if (!init_finished) begin
          shortest_valid[channel][class_index] <= 1'b0;
        end else if (booked && shorter) begin
          shortest_valid[channel][class_index] <= 1'b1;
        end else if (short_ahead_of_now[31] || short_ahead_of_now == '0) begin
          shortest_valid[channel][class_index] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (booked && shorter) begin
          shortest_time[channel][class_index] <= grant_end;
          shortest_length[channel][class_index] <= search_request.length;
        end
      end
    end
  end

  // hold the refund of a search without fit until the intake takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refund_valid <= 1'b0;
    end else if (win_done && !win_found) begin
      refund_valid <= 1'b1;
    end else if (refund_ready) begin
      refund_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (win_done && !win_found) begin
      refund_llid <= search_request.llid;
      refund_bytes <= search_request.payload.bytes;
      refund_assured <= search_request.payload.assured;
    end
  end

  // configuration read of one map half
  logic       map_pending;
  logic       map_channel_held;
  logic [2:0] map_bank_held;
  logic       map_half_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_pending <= 1'b0;
      map_rd_done <= 1'b0;
    end else begin
      map_pending <= map_accept;
      map_rd_done <= map_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (map_accept) begin
      map_channel_held <= map_rd_channel;
      map_bank_held <= map_rd_word[2:0];
      map_half_held <= map_rd_half;
    end
    if (map_pending) begin
      map_rd_data <= map_half_held ? bank_data[map_channel_held][map_bank_held][63:32]
                                   : bank_data[map_channel_held][map_bank_held][31:0];
    end
  end

endmodule
