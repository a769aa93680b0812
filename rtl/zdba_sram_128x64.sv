// Map bank SRAM wrapper
module zdba_sram_128x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        gated_clk;
  logic        macro_ce;
  logic [63:0] macro_rdata;

  // stop the macro clock in test modes
  zdba_icg u_icg (
    .clk  (clk),
    .en   (!scan_mode),
    .se   (1'b0),
    .gclk (gated_clk)
  );

  assign macro_ce = ce && !scan_mode;

  fakeram7_128x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (gated_clk),
    .ce_in   (macro_ce)
  );

  // bypass the macro so capture observes the write data logic
  assign rdata = scan_mode ? wdata : macro_rdata;

endmodule
