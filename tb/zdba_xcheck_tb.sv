// Four-state reset check of the control outputs
`timescale 1ns/1ps
module zdba_xcheck_tb;

  localparam int SETTLE_CYCLES = 16;
  localparam int WATCH_CYCLES = 1200;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic rpt_valid;
  logic rpt_ready;
  logic [127:0] rpt_data;
  logic [31:0] mpcp_time;
  logic gnt_valid;
  logic gnt_ready;
  logic [127:0] gnt_data;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  int unknown_count = 0;
  bit watching = 1'b0;

  always #0.4545 core_clk = ~core_clk;
  always #1.25 fab_clk = ~fab_clk;
  always #2.5 scan_clk = ~scan_clk;

  zastrugi_dba dut (.*);

  // count unknown control outputs once the resets have acted
  always @(posedge core_clk) begin
    if (watching) begin
      if ($isunknown({rpt_ready, gnt_valid, ahb_hreadyout, ahb_hresp, scan_out})) begin
        unknown_count++;
        if (unknown_count <= 10)
          $display("XCHECK unknown control output at %0.1f ns: rpt_ready=%b gnt_valid=%b hreadyout=%b hresp=%b scan_out=%b",
                   $realtime, rpt_ready, gnt_valid, ahb_hreadyout, ahb_hresp, scan_out);
      end
    end
  end

  initial begin
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rpt_valid = 1'b0;
    rpt_data = '0;
    mpcp_time = 32'd1000;
    gnt_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;

    // hold both resets for twice their minimum length
    repeat (16) @(posedge fab_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    $display("XCHECK resets released at %0.1f ns", $realtime);

    // watch from the end of the synchronizers onwards
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    watching = 1'b1;
    repeat (WATCH_CYCLES) begin
      @(posedge core_clk);
      mpcp_time = mpcp_time + 32'd1;
    end

    $display("XCHECK watched %0d core cycles, %0d with an unknown control output", WATCH_CYCLES, unknown_count);
    if (unknown_count == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
    $finish;
  end

endmodule
