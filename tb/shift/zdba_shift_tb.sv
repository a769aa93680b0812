// Staggered shift through every scan chain
`timescale 1ns/1ps
module zdba_shift_tb;

  import zdba_shift_pkg::*;

  localparam realtime PERIOD = 5.0;
  localparam realtime RISE_AT = 1.5;
  localparam realtime ENABLE_AT = 2.0;
  localparam int WARM_CYCLES = 2;

  // A degree-15 m-sequence gives every flop of every chain its own 15-bit code over 15 snapshots
  // (32,767 codes; the chains hold 16,534 flops, more than the 16,383 of degree 14).
  localparam int CODE_BITS = 15;
  localparam int CODE_PERIOD = (1 << CODE_BITS) - 1;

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

  logic expected [CHAINS][MAX_LENGTH];
  logic actual [CHAINS][MAX_LENGTH];
  string flop_name [CHAINS][MAX_LENGTH];
  bit code_stream [CODE_PERIOD];
  logic [CODE_BITS-1:0] expected_code [CHAINS][MAX_LENGTH];
  logic [CODE_BITS-1:0] actual_code [CHAINS][MAX_LENGTH];

  longint unsigned out_checks = 0;
  longint unsigned out_errors = 0;
  longint unsigned position_checks = 0;
  longint unsigned position_errors = 0;
  longint unsigned shift_edges = 0;
  longint unsigned capture_edges = 0;
  int capture_unknown = 0;
  string failures [$];
  string verdict;
  bit capture_edge = 1'b0;
  int stagger_step_ps = 0;

  realtime root_shift_min [ROOTS];
  realtime root_shift_max [ROOTS];
  realtime root_capture [ROOTS];

  // clock root arrival after each scan_clk rise
  for (genvar root = 0; root < ROOTS; root++) begin : g_root
    always @(posedge root_clock[root]) begin
      if (se_checking && capture_edge) begin
        root_capture[root] = $realtime - last_rise;
      end else if (se_checking) begin
        if ($realtime - last_rise < root_shift_min[root]) root_shift_min[root] = $realtime - last_rise;
        if ($realtime - last_rise > root_shift_max[root]) root_shift_max[root] = $realtime - last_rise;
      end
    end
  end

  // make the code stream (x^15 + x^14 + 1)
  function automatic void make_code_stream();
    logic [CODE_BITS:1] state = '1;
    for (int step = 0; step < CODE_PERIOD; step++) begin
      code_stream[step] = state[CODE_BITS];
      state = {state[CODE_BITS-1:1], state[15] ^ state[14]};
    end
  endfunction

  // one scan_clk cycle, clock low on entry and exit
  // The cycle after one with capture_next set is a capture edge.
  task automatic cycle(input logic [CHAINS-1:0] data, input bit capture_next);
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

    // shift the expected chains
    if (!capture_edge) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int position = LENGTH[chain] - 1; position > 0; position--)
          expected[chain][position] = expected[chain][position - 1] ^ INVERTING;
        expected[chain][0] = data[chain] ^ INVERTING;
      end
    end
  endtask

  // compare scan_out with the expected chain tails
  task automatic check_outputs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic tail = expected[chain][LENGTH[chain] - 1];
      if (tail !== 1'bx) begin
        out_checks++;
        if (scan_out[chain] !== tail) begin
          out_errors++;
          if (out_errors <= 10)
            $display("SHIFT error: scan_out[%0d] is %b at %0.1f ns, %b expected", chain, scan_out[chain], $realtime, tail);
        end
      end
    end
  endtask

  // compare every flop with its expected value and collect its code bit
  task automatic check_positions(input int snapshot);
    read_chains(actual);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        position_checks++;
        expected_code[chain][position][snapshot] = expected[chain][position];
        actual_code[chain][position][snapshot] = actual[chain][position];
        if (actual[chain][position] !== expected[chain][position]) position_errors++;
      end
    end
  endtask

  // name the flops that hold another position's code
  task automatic report_positions();
    int owner_chain [logic [CODE_BITS-1:0]];
    int owner_position [logic [CODE_BITS-1:0]];
    int reported = 0;
    int distinct = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (!owner_chain.exists(expected_code[chain][position])) distinct++;
        owner_chain[expected_code[chain][position]] = chain;
        owner_position[expected_code[chain][position]] = position;
      end
    end
    $display("shift: %0d of %0d flops have a code of their own", distinct, FLOPS);
    if (distinct != FLOPS) begin
      $display("SHIFT error: the code stream does not tell every flop apart");
      failures.push_back("codes not distinct");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        logic [CODE_BITS-1:0] code = actual_code[chain][position];
        if (code !== expected_code[chain][position] && reported < 10) begin
          reported++;
          if (!$isunknown(code) && owner_chain.exists(code))
            $display("SHIFT error: chain %0d position %0d (%s) holds the code of chain %0d position %0d",
                     chain, position, flop_name[chain][position], owner_chain[code], owner_position[code]);
          else
            $display("SHIFT error: chain %0d position %0d (%s) holds code %b, %b expected",
                     chain, position, flop_name[chain][position], code, expected_code[chain][position]);
        end
      end
    end
  endtask

  // report the clock arrival at the roots and check the stagger step
  task automatic report_stagger();
    realtime core_root [GROUPS];
    string steps = "";
    bit off = 1'b0;
    for (int root = 0; root < ROOTS; root++) begin
      $display("shift: root %s (group %0d) at +%0.0f..%0.0f ps in shift, +%0.0f ps in capture", ROOT_NAME[root],
               ROOT_GROUP[root], root_shift_min[root] * 1000, root_shift_max[root] * 1000, root_capture[root] * 1000);
      core_root[ROOT_GROUP[root]] = root_shift_max[root];
    end
    $display("shift: flop clocks at +%0.0f..%0.0f ps after each scan_clk rise", flop_arrival_min * 1000,
             flop_arrival_max * 1000);
    for (int group = 1; group < GROUPS; group++) begin
      realtime step = (core_root[group] - core_root[group - 1]) * 1000;
      $display("shift: stagger step from group %0d to group %0d is %0.0f ps", group - 1, group, step);
      steps = {steps, group > 1 ? "/" : "", $sformatf("%0.0f", step)};
      if (step < 0.8 * stagger_step_ps || step > 1.2 * stagger_step_ps) off = 1'b1;
    end
    if (stagger_step_ps > 0 && off) begin
      $display("SHIFT error: a stagger step is outside %0d ps +-20%%", stagger_step_ps);
      failures.push_back({"stagger steps ", steps, " ps"});
    end
  endtask

  initial begin
    void'($value$plusargs("stagger_step_ps=%d", stagger_step_ps));
    make_code_stream();
    read_names(flop_name);
    for (int root = 0; root < ROOTS; root++) begin
      root_shift_min[root] = 1.0e9;
      root_shift_max[root] = -1.0e9;
      root_capture[root] = -1.0;
    end
    $display("shift: %0d chains, %0d flops, longest chain %0d, scan_clk %0.1f ns", CHAINS, FLOPS, MAX_LENGTH, PERIOD);

    // settle the retimed enable and the stagger select
    #(PERIOD);
    repeat (WARM_CYCLES) cycle('0, 1'b0);
    se_checking = 1'b1;

    // Load the code stream and take a snapshot at each of its last edges.
    // The stream is XORed with a checkerboard on inverting chains, so every flop sees the same polarity of it.
    foreach (expected[chain, position]) expected[chain][position] = 1'bx;
    $display("shift: code stream, %0d cycles", MAX_LENGTH + CODE_BITS);
    for (int step = 0; step < MAX_LENGTH + CODE_BITS; step++) begin
      logic [CHAINS-1:0] data;
      for (int chain = 0; chain < CHAINS; chain++)
        data[chain] = code_stream[(step + chain * MAX_LENGTH) % CODE_PERIOD] ^ (INVERTING & step[0]);
      cycle(data, 1'b0);
      check_outputs();
      if (step >= MAX_LENGTH) check_positions(step - MAX_LENGTH);
    end
    report_positions();

    // unload the code stream behind a walking marker
    $display("shift: unload with a walking marker, %0d cycles", MAX_LENGTH + 1);
    for (int step = 0; step <= MAX_LENGTH; step++) begin
      cycle({CHAINS{step == 0}}, step == MAX_LENGTH);
      check_outputs();
    end

    // capture once
    $display("shift: capture");
    cycle('0, 1'b0);
    read_chains(actual);
    foreach (actual[chain, position]) begin
      if (position < LENGTH[chain] && (actual[chain][position] === 1'bx || actual[chain][position] === 1'bz))
        capture_unknown++;
    end
    se_checking = 1'b0;

    // leave scan_mode, where every scan_out must be held low
    scan_mode = 1'b0;
    #(PERIOD);
    $display("shift: scan_out is %b with scan_mode low", scan_out);
    if (scan_out !== '0) failures.push_back("scan_out not held low outside scan_mode");

    // results
    report_stagger();
    $display("shift: %0d shift edges and %0d capture edge", shift_edges, capture_edges);
    $display("shift: %0d scan_out bits checked, %0d wrong", out_checks, out_errors);
    $display("shift: %0d flop values checked at %0d snapshots, %0d wrong", position_checks, CODE_BITS, position_errors);
    $display("shift: %0d SE checks at shift edges and %0d at the capture edge, %0d wrong", se_shift_checks,
             se_capture_checks, se_errors);
    $display("shift: %0d flops unknown after capture", capture_unknown);
    if (se_shift_checks != FLOPS * shift_edges) begin
      $display("SHIFT error: %0d SE checks at shift edges, %0d flops x %0d edges expected", se_shift_checks, FLOPS,
               shift_edges);
      failures.push_back($sformatf("%0d SE checks at shift edges", se_shift_checks));
    end
    if (out_checks == 0 || position_checks == 0) failures.push_back("nothing checked");
    if (out_errors != 0) failures.push_front($sformatf("%0d wrong scan_out bits", out_errors));
    if (position_errors != 0) failures.push_front($sformatf("%0d wrong flop values", position_errors));
    if (se_errors != 0) failures.push_front($sformatf("%0d SE errors", se_errors));
    if (capture_unknown != 0) failures.push_back($sformatf("%0d flops unknown after capture", capture_unknown));

    // verdict
    if (failures.size() == 0) begin
      $display("SHIFT PASS");
      $finish;
    end
    verdict = "SHIFT FAIL";
    foreach (failures[index]) verdict = {verdict, index > 0 ? ", " : " ", failures[index]};
    $display("%s", verdict);
    $fatal(1, "shift test failed");
  end

endmodule
