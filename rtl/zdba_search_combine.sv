// Search lane merge and winner
module zdba_search_combine #(
  parameter int LANES = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          window_valid,
  input  logic                          window_first,
  input  logic                          window_last,
  input  logic [25:0]                   window_word,
  input  logic [1:0][LANES-1:0][63:0]   raw_word,
  input  logic [1:0][LANES-1:0][6:0]    low_run,
  input  logic [1:0][LANES-1:0][6:0]    high_run,
  input  logic [1:0][LANES-1:0]         all_free,
  input  logic [1:0][LANES-1:0]         fit_found,
  input  logic [1:0][LANES-1:0][5:0]    fit_position,
  input  logic [8:0]                    length,
  input  logic                          bonded,
  output logic                          done,
  output logic                          found,
  output logic [1:0]                    channels,
  output logic [31:0]                   arrival,
  output logic [1:0][63:0]              old_start,
  output logic [1:0][63:0]              old_end
);

  localparam logic [8:0] RUN_LIMIT = 9'd448;
  localparam int WINDOW_QUANTA = 64 * LANES;

  // lane stage results
  logic [1:0][LANES-1:0]       crossing_fit;
  logic [1:0][LANES-1:0][2:0]  crossing_lane;
  logic [1:0][LANES-1:0][5:0]  crossing_offset;
  logic [1:0]                  window_free;
  logic [1:0][8:0]             threshold;
  logic [1:0][8:0]             tail_run;
  logic [1:0][3:0]             tail_lane;
  logic [1:0][5:0]             tail_offset;
  logic [1:0]                  tail_empty;
  logic [LANES:0][25:0]        lane_word;

  for (genvar lane = 0; lane <= LANES; lane++) begin : g_lane_word
    assign lane_word[lane] = window_word + 26'(lane);
  end

  // subtract whole lanes from L once per search
  logic signed [LANES:0][11:0] length_less;

  for (genvar lane = 0; lane <= LANES; lane++) begin : g_length_less
    assign length_less[lane] = 12'(length) - 12'(64 * lane);
  end

  // Split L - 64k at bit 6, so that runs of at most 127 quanta are compared with a 6-bit part only.
  // The upper part is L[8:6] - k, and the lower part is L[5:0] for every k.
  logic [LANES-1:0]      length_over;
  logic [LANES-1:0]      length_within;
  logic [LANES-1:0]      length_next;
  logic [LANES-1:0][2:0] length_high;
  logic [LANES-1:0][2:0] length_high_less;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_length_split
    assign length_over[lane] = 4'(length[8:6]) > 4'(lane);
    assign length_within[lane] = 4'(length[8:6]) == 4'(lane);
    assign length_next[lane] = 4'(length[8:6]) == 4'(lane + 1);
    assign length_high[lane] = length[8:6] - 3'(lane);
    assign length_high_less[lane] = length[8:6] - 3'(lane + 1);
  end

  for (genvar path = 0; path < 2; path++) begin : g_prepare
    logic [LANES-1:0][3:0] run_lane;
    logic [LANES-1:0][5:0] run_offset;
    logic [LANES-1:0][LANES-1:0] pair_fit;
    logic [LANES-1:0] first_busy;
    logic [LANES-1:0] last_busy;
    logic [LANES-1:0][8:0] lane_threshold;

    // locate the start of each lane's upper free run
    for (genvar lane = 0; lane < LANES; lane++) begin : g_run_start
      assign run_lane[lane] = 4'(lane) + {3'd0, high_run[path][lane] == 7'd0};
      assign run_offset[lane] = 6'(7'd64 - high_run[path][lane]);
    end

    // compare runs that cross lane borders against L
    for (genvar upper = 0; upper < LANES; upper++) begin : g_upper
      for (genvar lower = 0; lower < LANES; lower++) begin : g_lower
        if (lower < upper) begin : g_pair
          logic [8:0] pair_less;
          logic pair_reach;
          logic between_free;
          // compare high + low with L - 64 * (lanes between) through the 6-bit part of L
          assign pair_less = 9'(high_run[path][lower]) + 9'(low_run[path][upper]) - 9'(length[5:0]);
          assign pair_reach = !length_over[upper - lower - 1] && !length_within[upper - lower - 1]
                              || length_within[upper - lower - 1] && !pair_less[8]
                              || length_next[upper - lower - 1] && !pair_less[8] && pair_less[6];
          if (upper - lower > 1) begin : g_between
            assign between_free = &all_free[path][upper-1:lower+1];
          end else begin : g_adjacent
            assign between_free = 1'b1;
          end
          assign pair_fit[upper][lower] = !all_free[path][lower] && between_free && pair_reach;
        end else begin : g_none
          assign pair_fit[upper][lower] = 1'b0;
        end
      end
    end

    // gather the start of the run that crosses into each lane
    for (genvar lane = 0; lane < LANES; lane++) begin : g_crossing
      always_comb begin
        crossing_lane[path][lane] = '0;
        crossing_offset[path][lane] = '0;
        for (int lower = 0; lower < LANES; lower++) begin
          crossing_lane[path][lane] = crossing_lane[path][lane] | ({3{pair_fit[lane][lower]}} & run_lane[lower][2:0]);
          crossing_offset[path][lane] = crossing_offset[path][lane] | ({6{pair_fit[lane][lower]}} & run_offset[lower]);
        end
      end
      assign crossing_fit[path][lane] = |pair_fit[lane];
    end

    // find the first and last lanes that hold a granted quantum
    for (genvar lane = 0; lane < LANES; lane++) begin : g_busy
      if (lane == 0) begin : g_bottom
        assign first_busy[lane] = !all_free[path][lane];
      end else begin : g_above
        assign first_busy[lane] = !all_free[path][lane] && &all_free[path][lane-1:0];
      end
      if (lane == LANES - 1) begin : g_top
        assign last_busy[lane] = !all_free[path][lane];
      end else begin : g_below
        assign last_busy[lane] = !all_free[path][lane] && &all_free[path][LANES-1:lane+1];
      end
    end

    assign window_free[path] = &all_free[path];

    // Take max(0, L - 64k - low) of each lane from a 6-bit difference. A lane that holds a granted
    // quantum has a low run under 64.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_threshold
      logic [6:0] low_less;
      assign low_less = {1'b0, length[5:0]} - {1'b0, low_run[path][lane][5:0]};
      always_comb begin
        if (length_over[lane]) begin
          lane_threshold[lane] = {low_less[6] ? length_high_less[lane] : length_high[lane], low_less[5:0]};
        end else if (length_within[lane] && !low_less[6]) begin
          lane_threshold[lane] = {3'd0, low_less[5:0]};
        end else begin
          lane_threshold[lane] = '0;
        end
      end
    end

    // prepare the carried-run threshold and the run at the window top
    always_comb begin
      logic signed [11:0] needed;
      logic [9:0] top_run;
      needed = length_less[LANES];
      threshold[path] = window_free[path] && needed > 0 ? 9'(needed) : 9'd0;
      tail_run[path] = '0;
      tail_lane[path] = '0;
      tail_offset[path] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        threshold[path] = threshold[path] | ({9{first_busy[lane]}} & lane_threshold[lane]);
        top_run = 10'(high_run[path][lane]) + 10'(64 * (LANES - 1 - lane));
        tail_run[path] = tail_run[path] | ({9{last_busy[lane]}} & (top_run > 10'(RUN_LIMIT) ? RUN_LIMIT : 9'(top_run)));
        tail_lane[path] = tail_lane[path] | ({4{last_busy[lane]}} & run_lane[lane]);
        tail_offset[path] = tail_offset[path] | ({6{last_busy[lane]}} & run_offset[lane]);
      end
    end

    assign tail_empty[path] = last_busy[LANES-1] && high_run[path][LANES-1] == 7'd0;
  end

  // lane stage register
  logic                        stage_valid;
  logic                        stage_first;
  logic                        stage_last;
  logic [LANES:0][25:0]        stage_word;
  logic [1:0][LANES-1:0][63:0] stage_raw;
  logic [1:0][LANES-1:0]       stage_crossing;
  logic [1:0][LANES-1:0][2:0]  stage_crossing_lane;
  logic [1:0][LANES-1:0][5:0]  stage_crossing_offset;
  logic [1:0][LANES-1:0]       stage_internal;
  logic [1:0][LANES-1:0][5:0]  stage_internal_offset;
  logic [1:0]                  stage_free;
  logic [1:0][8:0]             stage_threshold;
  logic [1:0][8:0]             stage_tail_run;
  logic [1:0][3:0]             stage_tail_lane;
  logic [1:0][5:0]             stage_tail_offset;
  logic [1:0]                  stage_tail_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= window_first;
    stage_last <= window_last;
    stage_word <= lane_word;
    stage_raw <= raw_word;
    stage_crossing <= crossing_fit;
    stage_crossing_lane <= crossing_lane;
    stage_crossing_offset <= crossing_offset;
    stage_internal <= fit_found;
    stage_internal_offset <= fit_position;
    stage_free <= window_free;
    stage_threshold <= threshold;
    stage_tail_run <= tail_run;
    stage_tail_lane <= tail_lane;
    stage_tail_offset <= tail_offset;
    stage_tail_empty <= tail_empty;
  end

  // carried runs
  logic            merge_live;
  logic [1:0][8:0] carry_run;
  logic [1:0][31:0] carry_start;
  logic [1:0]      carry_zero;
  logic [1:0][63:0] carry_old;

  logic            live;
  logic [1:0][8:0] run_in;
  logic [1:0][31:0] start_in;
  logic [1:0]      zero_in;
  logic [1:0]      carry_fit;
  logic [1:0]      window_fit;
  logic [1:0]      path_found;
  logic [1:0][2:0] fit_lane;
  logic [1:0][5:0] fit_offset;
  logic [1:0][2:0] end_lane;
  logic [1:0][31:0] path_start;
  logic            later_channel;
  logic            merge_done;
  logic            merge_found;
  logic [1:0]      merge_channels;
  logic [1:0][63:0] merge_old_start;
  logic [1:0][63:0] merge_old_end;
  logic [1:0][8:0] run_next;
  logic [1:0][31:0] start_next;
  logic [1:0][63:0] old_next;

  assign live = stage_valid && (stage_first || merge_live);

  for (genvar path = 0; path < 2; path++) begin : g_merge
    logic [LANES-1:0] first_fit;
    logic [8:0] carry_end;

    // restart the carried run at the first window of a search
    assign run_in[path] = stage_first ? 9'd0 : carry_run[path];
    assign start_in[path] = stage_first ? {stage_word[0], 6'd0} : carry_start[path];
    assign zero_in[path] = stage_first || carry_zero[path];

    assign carry_fit[path] = run_in[path] >= stage_threshold[path];

    // take the first lane that holds a fit, a crossing run before an internal one
    logic [LANES-1:0] lane_fit;
    assign lane_fit = stage_crossing[path] | stage_internal[path];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_first
      if (lane == 0) begin : g_bottom
        assign first_fit[lane] = lane_fit[lane];
      end else begin : g_above
        assign first_fit[lane] = lane_fit[lane] && !(|lane_fit[lane-1:0]);
      end
    end

    always_comb begin
      fit_lane[path] = '0;
      fit_offset[path] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (stage_crossing[path][lane]) begin
          fit_lane[path] = fit_lane[path] | ({3{first_fit[lane]}} & stage_crossing_lane[path][lane]);
          fit_offset[path] = fit_offset[path] | ({6{first_fit[lane]}} & stage_crossing_offset[path][lane]);
        end else begin
          fit_lane[path] = fit_lane[path] | ({3{first_fit[lane]}} & 3'(lane));
          fit_offset[path] = fit_offset[path] | ({6{first_fit[lane]}} & stage_internal_offset[path][lane]);
        end
      end
    end

    assign window_fit[path] = |lane_fit;
    assign path_found[path] = carry_fit[path] || window_fit[path];
    assign path_start[path] = carry_fit[path] ? start_in[path] : {stage_word[fit_lane[path]], fit_offset[path]};

    // find the lane where a carried fit ends
    assign carry_end = length - 9'd1 - run_in[path];

    always_comb begin
      end_lane[path] = carry_end[8:6];
      if (!carry_fit[path]) begin
        end_lane[path] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          end_lane[path] = end_lane[path] | ({3{first_fit[lane]}} & 3'(lane));
        end
      end
    end

    // advance the carried run past this window
    always_comb begin
      logic [9:0] extended;
      extended = 10'(run_in[path]) + 10'(WINDOW_QUANTA);
      if (stage_free[path]) begin
        run_next[path] = extended > 10'(RUN_LIMIT) ? RUN_LIMIT : 9'(extended);
        start_next[path] = start_in[path];
      end else begin
        run_next[path] = stage_tail_run[path];
        start_next[path] = {stage_word[stage_tail_lane[path]], stage_tail_offset[path]};
      end
    end
  end

  // choose between channels, earlier start first and channel 0 on a tie
  always_comb begin
    logic earlier;
    logic [8:0] relative_0;
    logic [8:0] relative_1;
    relative_0 = {fit_lane[0], fit_offset[0]};
    relative_1 = {fit_lane[1], fit_offset[1]};
    if (carry_fit[0] && carry_fit[1]) begin
      earlier = run_in[1] > run_in[0];
    end else if (carry_fit[0]) begin
      earlier = 1'b0;
    end else if (carry_fit[1]) begin
      earlier = run_in[1] != 9'd0 || relative_0 != 9'd0;
    end else begin
      earlier = relative_1 < relative_0;
    end
    later_channel = path_found[1] && (!path_found[0] || earlier);
  end

  assign merge_found = |path_found;
  assign merge_done = live && (merge_found || stage_last);

  always_comb begin
    if (!merge_found) begin
      merge_channels = 2'b00;
    end else if (bonded) begin
      merge_channels = 2'b11;
    end else if (later_channel) begin
      merge_channels = 2'b10;
    end else begin
      merge_channels = 2'b01;
    end
  end

  // gather the old contents of the span's end words per map
  for (genvar channel = 0; channel < 2; channel++) begin : g_old
    logic path;
    assign path = bonded ? 1'b0 : 1'(channel);

    always_comb begin
      if (carry_fit[path]) begin
        merge_old_start[channel] = zero_in[path] ? stage_raw[channel][0] : carry_old[channel];
      end else begin
        merge_old_start[channel] = stage_raw[channel][fit_lane[path]];
      end
      merge_old_end[channel] = stage_raw[channel][end_lane[path]];
    end

    always_comb begin
      if (stage_free[path]) begin
        old_next[channel] = zero_in[path] ? stage_raw[channel][0] : carry_old[channel];
      end else if (stage_tail_lane[path] < 4'(LANES)) begin
        old_next[channel] = stage_raw[channel][stage_tail_lane[path][2:0]];
      end else begin
        old_next[channel] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_live <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= merge_done;
      if (live) begin
        merge_live <= !merge_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (live) begin
      carry_run <= run_next;
      carry_start <= start_next;
      carry_zero <= ~stage_free & stage_tail_empty;
      carry_old <= old_next;
    end
  end

  // winner register
  always_ff @(posedge clk) begin
    if (merge_done) begin
      found <= merge_found;
      channels <= merge_channels;
      arrival <= later_channel ? path_start[1] : path_start[0];
      old_start <= merge_old_start;
      old_end <= merge_old_end;
    end
  end

endmodule
