// Search lane
module zdba_search_lane (
  input  logic [1:0][63:0] map_word,
  input  logic [1:0][63:0] pair_free,
  input  logic [5:0]       span_extend,
  input  logic             fit_enable,
  output logic [1:0][6:0]  low_run,
  output logic [1:0][6:0]  high_run,
  output logic [1:0]       all_free,
  output logic [1:0]       fit_found,
  output logic [1:0][5:0]  fit_position
);

  // count zeros below the lowest set bit, 64 when none is set
  function automatic logic [6:0] trailing_zeros(input logic [63:0] value);
    logic [7:0] group_any;
    logic [7:0][2:0] group_position;
    logic [7:0] group_first;
    logic seen;
    logic [6:0] count;
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |value[group * 8 +: 8];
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

  function automatic logic [63:0] reverse_bits(input logic [63:0] value);
    logic [63:0] result;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      result[bit_index] = value[63 - bit_index];
    end
    return result;
  endfunction

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [6:0][63:0] run_start;
    logic [63:0] fit_start;
    logic [6:0] fit_count;

    assign low_run[channel] = trailing_zeros(map_word[channel]);
    assign high_run[channel] = trailing_zeros(reverse_bits(map_word[channel]));
    assign all_free[channel] = map_word[channel] == '0;

    // widen the pairs of free quanta d apart to runs of exactly L
    assign run_start[0] = pair_free[channel];
    for (genvar level = 1; level < 7; level++) begin : g_level
      assign run_start[level] = run_start[level - 1] & ((run_start[level - 1] >> (1 << (level - 1))) | {64{!span_extend[level - 1]}});
    end

    assign fit_start = run_start[6] & {64{fit_enable}};
    assign fit_count = trailing_zeros(fit_start);
    assign fit_found[channel] = !fit_count[6];
    assign fit_position[channel] = fit_count[5:0];
  end

endmodule
