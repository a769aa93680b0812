// Capture through the SRAM scan bypass
`timescale 1ns/1ps
module zdba_capture_tb;

  import zdba_shift_pkg::*;

  localparam realtime PERIOD = 5.0;
  localparam realtime RISE_AT = 1.5;
  localparam realtime ENABLE_AT = 2.0;
  localparam int WARM_CYCLES = 2;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic rpt_valid = 1'b0;
  logic rpt_ready;
  logic [127:0] rpt_data = '0;
  logic [31:0] mpcp_time = '0;
  logic gnt_valid;
  logic gnt_ready = 1'b0;
  logic [127:0] gnt_data;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  zastrugi_dba dut (.*);

  `include "shift_chains.svh"
  `include "capture_setup.svh"

  logic [CHAINS-1:0] load_image [PATTERNS * MAX_LENGTH];
  logic [CHAINS-1:0] capture_image [PATTERNS * MAX_LENGTH];
  logic [3:0] family_flat [CHAINS * MAX_LENGTH];

  logic expected [CHAINS][MAX_LENGTH];
  bit captured [CHAINS][MAX_LENGTH];
  logic actual [CHAINS][MAX_LENGTH];
  string flop_name [CHAINS][MAX_LENGTH];

  longint unsigned load_checks = 0;
  longint unsigned load_errors = 0;
  longint unsigned probe_checks [FAMILIES + 1];
  longint unsigned probe_errors [FAMILIES + 1];
  longint unsigned out_checks = 0;
  longint unsigned out_errors = 0;
  longint unsigned capture_out_checks = 0;
  longint unsigned capture_out_errors = 0;
  longint unsigned shift_edges = 0;
  longint unsigned capture_edges = 0;
  int pattern = 0;
  int reported = 0;
  string failures [$];
  string verdict;
  string folder;

  function automatic int family(input int chain, input int position);
    return int'(family_flat[chain * MAX_LENGTH + position]);
  endfunction

  // one scan_clk cycle, clock low on entry and exit
  // The cycle after one with capture_next set is the capture edge.
  task automatic cycle(input logic [CHAINS-1:0] data, input bit capture_next);
    bit capture_edge;
    capture_edge = !scan_en;
    se_expected = scan_en;
    scan_in = data;
    #(RISE_AT);
    last_rise = $realtime;
    scan_clk = 1'b1;
    #(ENABLE_AT - RISE_AT);
    scan_en = !capture_next;
    #(PERIOD / 2 - ENABLE_AT + RISE_AT);
    scan_clk = 1'b0;
    #(PERIOD / 2 - RISE_AT);
    if (se_checking) begin
      if (capture_edge) capture_edges++;
      else shift_edges++;
    end

    // capture: the checked flops take their expected values
    if (capture_edge) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int position = 0; position < LENGTH[chain]; position++) begin
          expected[chain][position] = capture_image[pattern * MAX_LENGTH + position][chain];
          captured[chain][position] = 1'b1;
        end
      end
      return;
    end

    // shift the model
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = LENGTH[chain] - 1; position > 0; position--) begin
        expected[chain][position] = expected[chain][position - 1] ^ INVERTING;
        captured[chain][position] = captured[chain][position - 1];
      end
      expected[chain][0] = data[chain] ^ INVERTING;
      captured[chain][0] = 1'b0;
    end
  endtask

  // compare scan_out with the chain tails that the model knows
  task automatic check_outputs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic tail = expected[chain][LENGTH[chain] - 1];
      bit from_capture = captured[chain][LENGTH[chain] - 1];
      if (tail === 1'bx) continue;
      out_checks++;
      if (from_capture) capture_out_checks++;
      if (scan_out[chain] !== tail) begin
        out_errors++;
        if (from_capture) capture_out_errors++;
        if (out_errors <= 10)
          $display("CAPTURE error: scan_out[%0d] is %b at %0.1f ns, %b expected%s", chain, scan_out[chain], $realtime,
                   tail, from_capture ? " (captured bit)" : "");
      end
    end
  endtask

  // scan_in bit of one load step, so that each flop holds its load value after the last step
  function automatic logic [CHAINS-1:0] load_data(input int step);
    logic [CHAINS-1:0] data = '0;
    int position = MAX_LENGTH - 1 - step;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (position < LENGTH[chain])
        data[chain] = load_image[pattern * MAX_LENGTH + position][chain] ^ (INVERTING & !position[0]);
    end
    return data;
  endfunction

  // every flop against the load image
  task automatic check_load();
    read_chains(actual);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        logic want = load_image[pattern * MAX_LENGTH + position][chain];
        load_checks++;
        if (expected[chain][position] !== want) $fatal(1, "capture: load model out of step at chain %0d", chain);
        if (actual[chain][position] !== want) begin
          load_errors++;
          if (load_errors <= 10)
            $display("CAPTURE error: pattern %0d load: %s is %b, %b expected", pattern, flop_name[chain][position],
                     actual[chain][position], want);
        end
      end
    end
  endtask

  // checked flops against the values the bypass must give, with their names
  task automatic check_capture();
    read_chains(actual);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        int group = family(chain, position);
        logic want = capture_image[pattern * MAX_LENGTH + position][chain];
        if (group == 0) continue;
        probe_checks[group]++;
        if (actual[chain][position] !== want) begin
          probe_errors[group]++;
          reported++;
          if (reported <= 20)
            $display("CAPTURE error: pattern %0d: %s captured QN %b, %b expected", pattern, flop_name[chain][position],
                     actual[chain][position], want);
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("capture_dir=%s", folder)) $fatal(1, "capture: no +capture_dir");
    $readmemb({folder, "/capture_load.mem"}, load_image);
    $readmemb({folder, "/capture_expect.mem"}, capture_image);
    $readmemh({folder, "/capture_family.mem"}, family_flat);
    read_names(flop_name);
    foreach (probe_checks[group]) begin
      probe_checks[group] = 0;
      probe_errors[group] = 0;
    end
    $display("capture: %0d chains, %0d flops, longest chain %0d, %0d patterns, %0d registers checked in each",
             CHAINS, FLOPS, MAX_LENGTH, PATTERNS, CHECKED);

    // settle the retimed enable and the stagger select
    #(PERIOD);
    repeat (WARM_CYCLES) cycle('0, 1'b0);
    se_checking = 1'b1;

    // The warm cycles shift with SE still unknown, so the chains start unknown.
    foreach (expected[chain, position]) begin
      expected[chain][position] = 1'bx;
      captured[chain][position] = 1'b0;
    end

    // Load each pattern on staggered edges while the previous one unloads, then capture on aligned edges.
    for (pattern = 0; pattern < PATTERNS; pattern++) begin
      $display("capture: pattern %0d, load of %0d cycles at %0.1f us", pattern, MAX_LENGTH, $realtime / 1000.0);
      for (int step = 0; step < MAX_LENGTH; step++) begin
        cycle(load_data(step), step == MAX_LENGTH - 1);
        check_outputs();
      end
      check_load();
      cycle('0, 1'b0);
      check_capture();
      check_outputs();
      $display("capture: pattern %0d captured, %0d wrong flops so far", pattern, reported);
    end

    // unload the last pattern
    $display("capture: unload of %0d cycles", MAX_LENGTH);
    for (int step = 0; step < MAX_LENGTH; step++) begin
      cycle('0, 1'b0);
      check_outputs();
    end
    se_checking = 1'b0;

    // results
    for (int group = 1; group <= FAMILIES; group++)
      $display("capture: %s, %0d checks, %0d wrong", FAMILY_NAME[group], probe_checks[group], probe_errors[group]);
    $display("capture: %0d load values checked, %0d wrong", load_checks, load_errors);
    $display("capture: %0d scan_out bits checked, %0d of them captured, %0d wrong (%0d captured)", out_checks,
             capture_out_checks, out_errors, capture_out_errors);
    $display("capture: %0d shift edges and %0d capture edges", shift_edges, capture_edges);
    $display("capture: %0d SE checks at shift edges and %0d at capture edges, %0d wrong", se_shift_checks,
             se_capture_checks, se_errors);
    if (capture_out_checks != longint'(CHECKED) * PATTERNS) begin
      $display("CAPTURE error: %0d captured bits reached scan_out, %0d expected", capture_out_checks, CHECKED * PATTERNS);
      failures.push_back("captured bits lost in the unload");
    end
    if (se_shift_checks != FLOPS * shift_edges) failures.push_back($sformatf("%0d SE checks at shift edges", se_shift_checks));
    if (load_errors != 0) failures.push_back($sformatf("%0d wrong load values", load_errors));
    if (reported != 0) failures.push_front($sformatf("%0d wrong captured flops", reported));
    if (capture_out_errors != 0) failures.push_front($sformatf("%0d wrong captured bits at scan_out", capture_out_errors));
    if (out_errors != capture_out_errors)
      failures.push_back($sformatf("%0d wrong shifted bits at scan_out", out_errors - capture_out_errors));
    if (se_errors != 0) failures.push_back($sformatf("%0d SE errors", se_errors));

    // verdict
    if (failures.size() == 0) begin
      $display("CAPTURE PASS");
      $finish;
    end
    verdict = "CAPTURE FAIL";
    foreach (failures[index]) verdict = {verdict, index > 0 ? ", " : " ", failures[index]};
    $display("%s", verdict);
    $fatal(1, "capture test failed");
  end

endmodule
