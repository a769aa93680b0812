// Report intake and LLID read-modify-write pipeline

module zdba_intake
  import zdba_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  // report port
  input  logic         rpt_valid,
  output logic         rpt_ready,
  input  logic [127:0] rpt_data,

  // status and control
  input  logic [31:0]  now_time,
  input  logic         sched_enable,
  input  logic         map_init_done,
  output logic         init_done,
  output logic         quiet,

  // LLID window from the register block
  input  logic         llid_cfg_valid,
  output logic         llid_cfg_ready,
  input  logic         llid_cfg_write,
  input  logic [10:0]  llid_cfg_llid,
  input  logic [1:0]   llid_cfg_word,
  input  logic [31:0]  llid_cfg_wdata,
  output logic         llid_cfg_done,
  output logic [31:0]  llid_cfg_rdata,

  // SLA profile lookup
  output logic [4:0]   profile_index,
  input  profile_t     profile,

  // refund of a search without fit
  input  logic         refund_valid,
  output logic         refund_ready,
  input  logic [10:0]  refund_llid,
  input  logic [19:0]  refund_bytes,
  input  logic         refund_assured,

  // stage 6 values for the sizer's codeword stage
  output logic [19:0]  stage5_bytes,
  output logic [2:0]   stage5_mode,
  output logic [12:0]  stage5_overhead,

  // sizing request
  output logic         sz_valid,
  output logic [10:0]  sz_llid,
  output logic [19:0]  sz_bytes,
  output logic [2:0]   sz_mode,
  output logic [15:0]  sz_rtt,
  output logic         sz_assured,
  output logic [31:0]  sz_timestamp,
  input  logic [3:0]   queue_count,

  // event pulses
  output logic         cnt_report,
  output logic         cnt_dropped,
  output logic         cnt_noreq,
  output logic         cnt_nofit
);

  localparam logic [1:0] KIND_REPORT = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_REFUND = 2'd3;

  localparam logic [19:0] CREDIT_MAX = 20'hFFFFF;

  // one access entering the pipeline
  typedef struct packed {
    logic [1:0]   kind;
    logic [10:0]  llid;
    logic [1:0]   word;
    logic         assured;
    logic [31:0]  stamp;
    logic [79:0]  queues;
  } access_t;

  // clear the LLID store after reset

  logic [8:0] clear_count;
  logic       clear_done;
  logic       init_done_q;
  logic [31:0] ready_time;
  logic       quiet_over;

  assign clear_done = clear_count[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  // start the quiet period when both stores are clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_q <= 1'b0;
    end else begin
      init_done_q <= clear_done && map_init_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!init_done_q) begin
      ready_time <= now_time;
    end
  end

  // Keep the quiet period ended once it ends. The signed distance to the start turns negative again after 2^31 TQ.
  logic [31:0] quiet_elapsed;

  assign quiet_elapsed = now_time - ready_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_over <= 1'b0;
    end else if (init_done_q && !quiet_elapsed[31] && quiet_elapsed[30:16] != '0) begin
      quiet_over <= 1'b1;
    end
  end

  // Register the quiet flag, since the fabric side synchronizes it apart from init_done. The pair
  // (init_done, quiet) changes one bit at a time, at least one cycle apart: a reset clears init_done
  // at its first edge and sets quiet from the next, quiet stays 1 through the initialization, and it
  // falls only when the quiet period ends, so the fabric never sees a state that the core skipped.
  logic quiet_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= quiet_q || !init_done_q;
    end else begin
      quiet_q <= !quiet_over;
    end
  end

  assign init_done = init_done_q;
  assign quiet = quiet_q;

  // pipeline registers

  logic        s1_valid;
  access_t     s1;

  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic [10:0] s2_llid;
  logic [1:0]  s2_word;
  logic        s2_assured;
  logic [21:0] s2_amount;
  logic [31:0] s2_stamp;

  logic        s3_valid;
  logic [1:0]  s3_kind;
  logic [10:0] s3_llid;
  logic [1:0]  s3_word;
  logic        s3_assured;
  logic [21:0] s3_amount;
  logic [31:0] s3_stamp;
  llid_entry_t s3_entry;
  logic        s3_config;
  logic [3:0]  s3_word_hot;

  logic        s4_valid;
  logic [1:0]  s4_kind;
  logic [10:0] s4_llid;
  logic [1:0]  s4_word;
  logic        s4_assured;
  logic [21:0] s4_amount;
  logic [31:0] s4_stamp;
  llid_entry_t s4_entry;
  logic        s4_active;
  logic [15:0] s4_elapsed;
  logic [19:0] s4_max_grant;
  logic [15:0] s4_assured_rate;
  logic [15:0] s4_peak_rate;
  logic [7:0]  s4_guard;

  logic        s5_valid;
  logic [1:0]  s5_kind;
  logic [10:0] s5_llid;
  logic [1:0]  s5_word;
  logic [31:0] s5_stamp;
  llid_entry_t s5_entry;
  logic        s5_active;
  logic [19:0] s5_request;
  logic [23:0] s5_accrue_assured_high;
  logic [15:0] s5_accrue_assured_low;
  logic [23:0] s5_accrue_peak_high;
  logic [15:0] s5_accrue_peak_low;
  logic [12:0] s5_overhead;

  logic        s6_valid;
  logic [1:0]  s6_kind;
  logic [10:0] s6_llid;
  logic [1:0]  s6_word;
  logic [31:0] s6_stamp;
  llid_entry_t s6_entry;
  logic        s6_active;
  logic [19:0] s6_grant;
  logic [19:0] s6_size_bytes;
  logic        s6_zero;
  logic [12:0] s6_overhead;

  logic        s7_valid;
  logic [1:0]  s7_kind;
  logic [10:0] s7_llid;
  logic        s7_write;
  logic [127:0] s7_wdata;
  logic        s7_request;
  logic        s7_assured;
  logic [19:0] s7_grant;
  logic [31:0] s7_stamp;

  // stall stage 1 on hazards

  logic [7:2] same_llid;
  logic       s1_hazard;
  logic       s1_conflict;
  logic       s1_go;
  logic       s1_load;

  // Hold an access while its LLID is anywhere before the write-back, so it reads the updated entry.
  assign same_llid[2] = s2_valid && s2_llid == s1.llid;
  assign same_llid[3] = s3_valid && s3_llid == s1.llid;
  assign same_llid[4] = s4_valid && s4_llid == s1.llid;
  assign same_llid[5] = s5_valid && s5_llid == s1.llid;
  assign same_llid[6] = s6_valid && s6_llid == s1.llid;
  assign same_llid[7] = s7_valid && s7_llid == s1.llid;
  assign s1_hazard = |same_llid;

  // The bank port is taken by the stage 7 write at this edge.
  assign s1_conflict = s7_valid && s7_write && s7_llid[2:0] == s1.llid[2:0];

  assign s1_go = s1_valid && !s1_hazard && !s1_conflict;
  assign s1_load = clear_done && (!s1_valid || s1_go);

  // arbitrate into stage 1

  logic        rpt_ready_q;
  logic        accepted;
  logic        skid_valid;
  logic [10:0] skid_llid;
  logic [111:0] skid_payload;
  logic        refund_held;
  logic [10:0] held_llid;
  logic [19:0] held_bytes;
  logic        held_assured;
  logic        take_refund;
  logic        take_config;
  logic        take_skid;
  logic        take_port;
  logic        skid_valid_next;
  logic [3:0]  in_flight;
  logic [3:0]  in_flight_next;
  logic [4:0]  room_needed;
  logic        report_leaving;
  access_t     s1_next;

  assign accepted = rpt_valid && rpt_ready_q;

  // Hold a refund locally, so the timeline sees a registered ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refund_held <= 1'b0;
    end else if (refund_valid && !refund_held) begin
      refund_held <= 1'b1;
    end else if (take_refund) begin
      refund_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refund_valid && !refund_held) begin
      held_llid <= refund_llid;
      held_bytes <= refund_bytes;
      held_assured <= refund_assured;
    end
  end

  assign refund_ready = !refund_held;

  assign take_refund = s1_load && refund_held;
  assign take_config = s1_load && !refund_held && llid_cfg_valid;
  assign take_skid = s1_load && !refund_held && !llid_cfg_valid && skid_valid;
  assign take_port = s1_load && !refund_held && !llid_cfg_valid && !skid_valid && accepted;

  assign llid_cfg_ready = s1_load && !refund_held;

  // select the next stage 1 access
  always_comb begin
    s1_next = '0;
    if (refund_held) begin
      s1_next.kind = KIND_REFUND;
      s1_next.llid = held_llid;
      s1_next.assured = held_assured;
      s1_next.queues = {60'd0, held_bytes};
    end else if (llid_cfg_valid) begin
      s1_next.kind = llid_cfg_write ? KIND_WRITE : KIND_READ;
      s1_next.llid = llid_cfg_llid;
      s1_next.word = llid_cfg_word;
      s1_next.stamp = llid_cfg_wdata;
    end else if (skid_valid) begin
      s1_next.kind = KIND_REPORT;
      s1_next.llid = skid_llid;
      s1_next.stamp = skid_payload[111:80];
      s1_next.queues = skid_payload[79:0];
    end else begin
      s1_next.kind = KIND_REPORT;
      s1_next.llid = rpt_data[10:0];
      s1_next.stamp = rpt_data[127:96];
      s1_next.queues = rpt_data[95:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= take_refund || take_config || take_skid || take_port;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1 <= s1_next;
    end
  end

  // Park a beat that stage 1 cannot take. Ready is already low behind it.
  assign skid_valid_next = take_skid ? 1'b0 : (skid_valid || (accepted && !take_port));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted && !take_port) begin
      skid_llid <= rpt_data[10:0];
      skid_payload <= rpt_data[127:16];
    end
  end

  // count reports from the skid buffer to stage 7
  assign report_leaving = s7_valid && s7_kind == KIND_REPORT;
  assign in_flight_next = in_flight + {3'd0, accepted} - {3'd0, report_leaving};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  // Accept a report only while the request queue has room for it and every report in flight. Pops of this cycle are not yet counted.
  assign room_needed = {1'b0, queue_count} + {1'b0, in_flight} + {4'd0, accepted};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_ready_q <= 1'b0;
    end else begin
      rpt_ready_q <= quiet_over && sched_enable && !skid_valid_next && room_needed < 5'(QUEUE_DEPTH);
    end
  end

  assign rpt_ready = rpt_ready_q;

  // stage 2: read the entry, add the queues

  logic [127:0] store_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_go;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_go) begin
      s2_kind <= s1.kind;
      s2_llid <= s1.llid;
      s2_word <= s1.word;
      s2_assured <= s1.assured;
      s2_stamp <= s1.stamp;
      s2_amount <= 22'(s1.queues[19:0]) + 22'(s1.queues[39:20]) + 22'(s1.queues[59:40]) + 22'(s1.queues[79:60]);
    end
  end

  zdba_llid_store u_store (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rd_en     (s1_go),
    .rd_llid   (s1.llid),
    .rd_data   (store_rdata),
    .wr_en     (s7_valid && s7_write),
    .wr_llid   (s7_llid),
    .wr_data   (s7_wdata),
    .clear_en  (!clear_done),
    .clear_row (clear_count[7:0])
  );

  // stage 3: register the raw entry

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // Flag configuration accesses and decode their word here, so the read-back leaves stage 3 from its own flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_config <= 1'b0;
    end else begin
      s3_config <= s2_valid && (s2_kind == KIND_READ || s2_kind == KIND_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_kind <= s2_kind;
      s3_llid <= s2_llid;
      s3_word <= s2_word;
      s3_word_hot <= 4'b0001 << s2_word;
      s3_assured <= s2_assured;
      s3_amount <= s2_amount;
      s3_stamp <= s2_stamp;
    end
  end

  // The store registers the entry at this edge beside its SRAMs.
  assign s3_entry = store_rdata;

  // return configuration reads from stage 3
  assign llid_cfg_done = s3_config;

  // Register the word here, beside the entry, and hold it until the next access. The register block
  // passes it straight to the crossing, so the read takes as many cycles as before.
  always_ff @(posedge clk) begin
    if (llid_cfg_done) begin
      llid_cfg_rdata <= (s3_entry[31:0] & {32{s3_word_hot[0]}})
                      | (s3_entry[63:32] & {32{s3_word_hot[1]}})
                      | (s3_entry[95:64] & {32{s3_word_hot[2]}})
                      | (s3_entry[127:96] & {32{s3_word_hot[3]}});
    end
  end

  // stage 4: profile and elapsed time

  logic [16:0] elapsed_low;
  logic [7:0]  elapsed_high;
  logic [7:0]  elapsed_high_borrow;
  logic [7:0]  elapsed_top;
  logic [15:0] elapsed;

  assign profile_index = s3_entry.profile;

  // Subtract the two halves side by side and pick the upper half by the lower half's borrow. The entry
  // arrives late from the store, and one 24-bit borrow chain plus the wire to stage 4 missed the clock.
  assign elapsed_low = {1'b0, s3_stamp[15:0]} - {1'b0, s3_entry.last_time[15:0]};
  assign elapsed_high = s3_stamp[23:16] - s3_entry.last_time[23:16];
  assign elapsed_high_borrow = s3_stamp[23:16] - s3_entry.last_time[23:16] - 8'd1;
  assign elapsed_top = elapsed_low[16] ? elapsed_high_borrow : elapsed_high;

  // Treat a report older than the last update as no elapsed time.
  always_comb begin
    if (elapsed_top[7]) begin
      elapsed = '0;
    end else if (elapsed_top[6:0] != '0) begin
      elapsed = 16'hFFFF;
    end else begin
      elapsed = elapsed_low[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_kind <= s3_kind;
      s4_llid <= s3_llid;
      s4_word <= s3_word;
      s4_assured <= s3_assured;
      s4_amount <= s3_amount;
      s4_stamp <= s3_stamp;
      s4_entry <= s3_entry;
      s4_active <= s3_entry.enable && s3_entry.mode[2:1] != 2'b11;
      s4_elapsed <= elapsed;
      s4_max_grant <= profile.max_grant;
      s4_assured_rate <= profile.assured_rate;
      s4_peak_rate <= profile.peak_rate;
      s4_guard <= profile.guard;
    end
  end

  // stage 5: multiply out the accrual, limit the request

  // Limit the request here rather than behind the profile read of stage 4.
  logic [19:0] request_limited;

  assign request_limited = s4_amount > 22'(s4_max_grant) ? s4_max_grant : s4_amount[19:0];

  // Split each rate into bytes, so two short products replace one long one. (E * r) >> 8 equals
  // E * r[15:8] + ((E * r[7:0]) >> 8) exactly, and stage 6 adds the two parts into the credit.
  logic [23:0] product_assured_high;
  logic [23:0] product_assured_low;
  logic [23:0] product_peak_high;
  logic [23:0] product_peak_low;
  logic [23:0] accrue_assured_high;
  logic [15:0] accrue_assured_low;
  logic [23:0] accrue_peak_high;
  logic [15:0] accrue_peak_low;

  assign product_assured_high = s4_elapsed * s4_assured_rate[15:8];
  assign product_assured_low = s4_elapsed * s4_assured_rate[7:0];
  assign product_peak_high = s4_elapsed * s4_peak_rate[15:8];
  assign product_peak_low = s4_elapsed * s4_peak_rate[7:0];

  // Add the refund in place of the accrual. A configuration access adds nothing, so stage 6 passes the credits unchanged.
  always_comb begin
    accrue_assured_high = '0;
    accrue_assured_low = '0;
    accrue_peak_high = '0;
    accrue_peak_low = '0;
    if (s4_kind == KIND_REPORT) begin
      accrue_assured_high = product_assured_high;
      accrue_assured_low = product_assured_low[23:8];
      accrue_peak_high = product_peak_high;
      accrue_peak_low = product_peak_low[23:8];
    end
    if (s4_kind == KIND_REFUND) begin
      accrue_assured_high = s4_assured ? 24'(s4_amount[19:0]) : '0;
      accrue_peak_high = 24'(s4_amount[19:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_kind <= s4_kind;
      s5_llid <= s4_llid;
      s5_word <= s4_word;
      s5_stamp <= s4_stamp;
      s5_entry <= s4_entry;
      s5_active <= s4_active;
      s5_request <= request_limited;
      s5_accrue_assured_high <= accrue_assured_high;
      s5_accrue_assured_low <= accrue_assured_low;
      s5_accrue_peak_high <= accrue_peak_high;
      s5_accrue_peak_low <= accrue_peak_low;
      s5_overhead <= 13'(s4_entry.laser_on) + 13'(s4_entry.laser_off) + 13'(s4_entry.sync_time) + 13'(s4_guard);
    end
  end

  // stage 6: accrue credits, size the grant

  logic [24:0] sum_assured;
  logic [24:0] sum_peak;
  logic [25:0] peak_margin;
  logic        peak_short;
  logic        nothing_to_grant;
  logic [19:0] credit_assured;
  logic [19:0] credit_peak;
  logic [19:0] grant;
  llid_entry_t accrued_entry;

  assign sum_assured = 25'(s5_entry.assured_credit) + 25'(s5_accrue_assured_high) + 25'(s5_accrue_assured_low);
  assign sum_peak = 25'(s5_entry.peak_credit) + 25'(s5_accrue_peak_high) + 25'(s5_accrue_peak_low);

  assign credit_assured = sum_assured[24:20] != '0 ? CREDIT_MAX : sum_assured[19:0];
  assign credit_peak = sum_peak[24:20] != '0 ? CREDIT_MAX : sum_peak[19:0];

  // Compare the peak credit with the request beside its sum rather than behind it. A short credit never saturates.
  assign peak_margin = 26'(s5_entry.peak_credit) + 26'(s5_accrue_peak_high) + 26'(s5_accrue_peak_low) - 26'(s5_request);
  assign peak_short = peak_margin[25];
  assign grant = peak_short ? sum_peak[19:0] : s5_request;

  assign nothing_to_grant = s5_request == '0
                         || (s5_entry.peak_credit == '0 && s5_accrue_peak_high == '0 && s5_accrue_peak_low == '0);

  always_comb begin
    accrued_entry = s5_entry;
    accrued_entry.assured_credit = credit_assured;
    accrued_entry.peak_credit = credit_peak;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_kind <= s5_kind;
      s6_llid <= s5_llid;
      s6_word <= s5_word;
      s6_stamp <= s5_stamp;
      s6_entry <= accrued_entry;
      s6_active <= s5_active;
      s6_grant <= grant;
      s6_size_bytes <= grant;
      s6_zero <= nothing_to_grant;
      s6_overhead <= s5_overhead;
    end
  end

  // Feed the sizer's codeword multipliers from a copy of the grant, which spares the write-back its fanout.
  assign stage5_bytes = s6_size_bytes;
  assign stage5_mode = s6_entry.mode;
  assign stage5_overhead = s6_overhead;

  // stage 7: spend credits, build the write-back

  logic [20:0] assured_left;
  logic        spend_assured;
  llid_entry_t spent_entry;
  llid_entry_t merged_entry;
  logic [31:0] cfg_word;
  logic [127:0] write_data;

  // take the assured decision from the borrow of the subtraction
  assign assured_left = {1'b0, s6_entry.assured_credit} - {1'b0, s6_grant};
  assign spend_assured = !assured_left[20];

  always_comb begin
    spent_entry = s6_entry;
    spent_entry.peak_credit = s6_entry.peak_credit - s6_grant;
    spent_entry.assured_credit = spend_assured ? assured_left[19:0] : '0;
    spent_entry.last_time = s6_stamp[23:0];
  end

  // force the reserved bits of a configuration word to zero
  always_comb begin
    cfg_word = s6_stamp;
    if (s6_word == 2'd0) begin
      cfg_word[15:9] = '0;
    end
    if (s6_word == 2'd1) begin
      cfg_word[31:28] = '0;
    end
  end

  always_comb begin
    merged_entry = s6_entry;
    case (s6_word)
      2'd0: merged_entry[31:0] = cfg_word;
      2'd1: merged_entry[63:32] = cfg_word;
      2'd2: merged_entry[95:64] = cfg_word;
      default: merged_entry[127:96] = cfg_word;
    endcase
  end

  always_comb begin
    case (s6_kind)
      KIND_REPORT: write_data = spent_entry;
      KIND_WRITE: write_data = merged_entry;
      default: write_data = s6_entry;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_request <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
      s7_request <= s6_valid && s6_kind == KIND_REPORT && s6_active && !s6_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      s7_kind <= s6_kind;
      s7_llid <= s6_llid;
      s7_write <= s6_kind == KIND_WRITE || s6_kind == KIND_REFUND || (s6_kind == KIND_REPORT && s6_active);
      s7_wdata <= write_data;
      s7_assured <= spend_assured;
      s7_grant <= s6_grant;
      s7_stamp <= s6_stamp;
    end
  end

  // drive the sizing request
  llid_entry_t s7_entry;

  assign s7_entry = s7_wdata;

  assign sz_valid = s7_request;
  assign sz_llid = s7_llid;
  assign sz_bytes = s7_grant;
  assign sz_mode = s7_entry.mode;
  assign sz_rtt = s7_entry.rtt;
  assign sz_assured = s7_assured;
  assign sz_timestamp = s7_stamp;

  // pulse the event counters

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_report <= 1'b0;
      cnt_dropped <= 1'b0;
      cnt_noreq <= 1'b0;
      cnt_nofit <= 1'b0;
    end else begin
      cnt_report <= accepted;
      cnt_dropped <= s6_valid && s6_kind == KIND_REPORT && !s6_active;
      cnt_noreq <= s6_valid && s6_kind == KIND_REPORT && s6_active && s6_zero;
      cnt_nofit <= refund_valid && !refund_held;
    end
  end

endmodule
