// Clock roots, scan enable and reset synchronizers
module zdba_clock_reset (
  input  logic       core_clk,
  input  logic       fab_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       core_rst_n,
  input  logic       fab_rst_n,
  output logic [3:0] core_clk_root,
  output logic       fab_clk_root,
  output logic       core_rst_n_sync,
  output logic       fab_rst_n_sync,
  output logic       se,
  output logic       shift_hold
);

  // Four HB4xp67 stages give about 260 ps at the typical corner
  localparam int STAGES_PER_GROUP = 4;

  logic [3:0] scan_clk_delayed;
  logic [3:0] test_clk;
  logic retime_clk;
  logic scan_en_n;
  logic scan_en_retimed;
  logic stagger_sel_n;
  logic stagger_sel;
  logic core_rst_n_synced;
  logic fab_rst_n_synced;

  // stagger delay lines
  assign scan_clk_delayed[0] = scan_clk;

  zdba_delay_line #(
    .STAGES(STAGES_PER_GROUP)
  ) u_delay_1 (
    .a(scan_clk),
    .y(scan_clk_delayed[1])
  );

  zdba_delay_line #(
    .STAGES(2 * STAGES_PER_GROUP)
  ) u_delay_2 (
    .a(scan_clk),
    .y(scan_clk_delayed[2])
  );

  zdba_delay_line #(
    .STAGES(3 * STAGES_PER_GROUP)
  ) u_delay_3 (
    .a(scan_clk),
    .y(scan_clk_delayed[3])
  );

  // Retime scan_en and the stagger select on the falling edge of the longest line, which follows the fall of every
  // copy of scan_clk at every corner. Both flops then change while every test clock is low, and the select never
  // switches a mux onto a delayed copy that is still high.
  assign scan_en_n = ~scan_en;

  // Drive the two retiming flops from a buffer of their own, so the last stage of the line
  // only drives the group 3 root and this buffer
  zdba_clock_buffer u_retime_clock (
    .a(scan_clk_delayed[3]),
    .y(retime_clk)
  );

  DFFLQNx1_ASAP7_75t_R u_scan_en_retime (
    .QN(scan_en_retimed),
    .D(scan_en_n),
    .CLK(retime_clk)
  );

  // Sample scan_en AND scan_mode, so the select equals the retimed enable in the test modes (1 in shift, 0 in capture)
  assign stagger_sel_n = ~(scan_en & scan_mode);

  DFFLQNx1_ASAP7_75t_R u_stagger_retime (
    .QN(stagger_sel),
    .D(stagger_sel_n),
    .CLK(retime_clk)
  );

  // Gate the enable with scan_mode, so it is 0 in func even while scan_clk is stopped
  assign se = scan_en_retimed & scan_mode;

  // Hold the functional outputs from the pins, not the retimed select, so that they are
  // released within the last load cycle, before the capture edge
  assign shift_hold = scan_en & scan_mode;

  // test clocks by group
  zdba_clock_mux u_test_root_0 (
    .a(scan_clk),
    .b(scan_clk_delayed[0]),
    .sel(stagger_sel),
    .y(test_clk[0])
  );

  zdba_clock_mux u_test_root_1 (
    .a(scan_clk),
    .b(scan_clk_delayed[1]),
    .sel(stagger_sel),
    .y(test_clk[1])
  );

  zdba_clock_mux u_test_root_2 (
    .a(scan_clk),
    .b(scan_clk_delayed[2]),
    .sel(stagger_sel),
    .y(test_clk[2])
  );

  zdba_clock_mux u_test_root_3 (
    .a(scan_clk),
    .b(scan_clk_delayed[3]),
    .sel(stagger_sel),
    .y(test_clk[3])
  );

  // core clock roots
  zdba_clock_mux u_core_root_0 (
    .a(core_clk),
    .b(test_clk[0]),
    .sel(scan_mode),
    .y(core_clk_root[0])
  );

  zdba_clock_mux u_core_root_1 (
    .a(core_clk),
    .b(test_clk[1]),
    .sel(scan_mode),
    .y(core_clk_root[1])
  );

  zdba_clock_mux u_core_root_2 (
    .a(core_clk),
    .b(test_clk[2]),
    .sel(scan_mode),
    .y(core_clk_root[2])
  );

  zdba_clock_mux u_core_root_3 (
    .a(core_clk),
    .b(test_clk[3]),
    .sel(scan_mode),
    .y(core_clk_root[3])
  );

  // fabric clock root in group 0
  zdba_clock_mux u_fab_root (
    .a(fab_clk),
    .b(test_clk[0]),
    .sel(scan_mode),
    .y(fab_clk_root)
  );

  // reset synchronizers
  zdba_sync2 u_core_rst_sync (
    .clk(core_clk_root[0]),
    .d(core_rst_n),
    .q(core_rst_n_synced)
  );

  zdba_sync2 u_fab_rst_sync (
    .clk(fab_clk_root),
    .d(fab_rst_n),
    .q(fab_rst_n_synced)
  );

  // Bypass the synchronizers in scan_mode so that the tester drives the resets.
  // Kit-cell muxes keep synthesis from merging the pin into the functional reset.
  zdba_clock_mux u_core_rst_bypass (
    .a(core_rst_n_synced),
    .b(core_rst_n),
    .sel(scan_mode),
    .y(core_rst_n_sync)
  );

  zdba_clock_mux u_fab_rst_bypass (
    .a(fab_rst_n_synced),
    .b(fab_rst_n),
    .sel(scan_mode),
    .y(fab_rst_n_sync)
  );

endmodule
