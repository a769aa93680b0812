// Search lane
module zdba_search_lane (
  input  logic             clk,
  input  logic [1:0][63:0] lane_word,
  input  logic [1:0][3:0][5:0] span_extend,
  input  logic [1:0][3:0][4:0] span_add,
  input  logic [1:0]       fit_enable,
  output logic [1:0][6:0]  low_run,
  output logic [1:0][6:0]  high_run,
  output logic [1:0]       all_free,
  output logic [1:0]       fit_found,
  output logic [1:0][5:0]  fit_position
);

  localparam int FRONT_LEVELS = 2;

  // count zeros below the lowest set bit, 64 when none is set
  function automatic logic [6:0] trailing_zeros(input logic [63:0] value, input logic [7:0] group_any);
    logic [7:0][2:0] group_position;
    logic [7:0] group_first;
    logic seen;
    logic [6:0] count;
    for (int group = 0; group < 8; group++) begin
      group_position[group] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (value[group * 8 + bit_index]) begin
          group_position[group] = 3'(bit_index);
        end
      end
    end
    seen = 1'b0;
    for (int group = 0; group < 8; group++) begin
      group_first[group] = group_any[group] && !seen;
      seen = seen || group_any[group];
    end
    count = '0;
    for (int group = 0; group < 8; group++) begin
      count[5:3] = count[5:3] | ({3{group_first[group]}} & 3'(group));
      count[2:0] = count[2:0] | ({3{group_first[group]}} & group_position[group]);
    end
    count[6] = !seen;
    return count;
  endfunction

  function automatic logic [7:0] group_bits(input logic [63:0] value);
    logic [7:0] result;
    for (int group = 0; group < 8; group++) begin
      result[group] = |value[group * 8 +: 8];
    end
    return result;
  endfunction

  function automatic logic [63:0] reverse_bits(input logic [63:0] value);
    logic [63:0] result;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      result[bit_index] = value[63 - bit_index];
    end
    return result;
  endfunction

  function automatic logic [7:0] reverse_groups(input logic [7:0] value);
    logic [7:0] result;
    for (int group = 0; group < 8; group++) begin
      result[group] = value[7 - group];
    end
    return result;
  endfunction

  // Grow the free runs level by level with fixed shifts. Level j adds 2^j when span_extend[j] is set and
  // 2^(j+1) more when span_add[j] is set as well, which reaches any L up to 64 in six levels because the
  // run is never shorter than the shift it takes.
  // Each quarter of the word takes its own copy of the controls, because every bit reads them.
  function automatic logic [63:0] grow_run(input logic [63:0] run, input int level, input logic [3:0] extend,
                                           input logic [3:0] add);
    logic [63:0] extend_term;
    logic [63:0] add_term;
    extend_term = (run >> (1 << level)) | ~{{16{extend[3]}}, {16{extend[2]}}, {16{extend[1]}}, {16{extend[0]}}};
    add_term = (run >> (2 << level)) | ~{{16{add[3]}}, {16{add[2]}}, {16{add[1]}}, {16{add[0]}}};
    return run & extend_term & add_term;
  endfunction

  function automatic logic [3:0] extend_bits(input logic [3:0][5:0] controls, input int level);
    logic [3:0] result;
    for (int quarter = 0; quarter < 4; quarter++) begin
      result[quarter] = controls[quarter][level];
    end
    return result;
  endfunction

  function automatic logic [3:0] add_bits(input logic [3:0][4:0] controls, input int level);
    logic [3:0] result;
    for (int quarter = 0; quarter < 4; quarter++) begin
      result[quarter] = level < 5 && controls[quarter][level % 5];
    end
    return result;
  endfunction

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [FRONT_LEVELS:0][63:0] front_run;
    logic [63:0] map_word;
    logic [7:0] word_groups;
    logic [6:FRONT_LEVELS][63:0] run_start;
    logic [6:0] fit_count;

    // take the first levels and the busy groups before the lane register, where the rotation leaves time
    assign front_run[0] = ~lane_word[channel];
    for (genvar level = 0; level < FRONT_LEVELS; level++) begin : g_front
      assign front_run[level + 1] = grow_run(front_run[level], level, extend_bits(span_extend[channel], level),
                                             add_bits(span_add[channel], level));
    end

    always_ff @(posedge clk) begin
      map_word <= lane_word[channel];
      word_groups <= group_bits(lane_word[channel]);
      run_start[FRONT_LEVELS] <= front_run[FRONT_LEVELS];
    end

    assign low_run[channel] = trailing_zeros(map_word, word_groups);
    assign high_run[channel] = trailing_zeros(reverse_bits(map_word), reverse_groups(word_groups));
    assign all_free[channel] = word_groups == '0;

    for (genvar level = FRONT_LEVELS; level < 6; level++) begin : g_level
      assign run_start[level + 1] = grow_run(run_start[level], level, extend_bits(span_extend[channel], level),
                                             add_bits(span_add[channel], level));
    end

    // apply the length limit to the found flag alone, so it stays off the long path
    assign fit_count = trailing_zeros(run_start[6], group_bits(run_start[6]));
    assign fit_found[channel] = !fit_count[6] && fit_enable[channel];
    assign fit_position[channel] = fit_count[5:0];
  end

endmodule
