// LLID store SRAM wrapper

module zdba_sram_256x128 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         sram_clk;
  logic         sram_ce;
  logic [127:0] sram_rdata;

  // stop the macro clock in scan mode
  zdba_icg u_icg (
    .clk  (clk),
    .en   (!scan_mode),
    .se   (1'b0),
    .gclk (sram_clk)
  );

  assign sram_ce = ce && !scan_mode;

  fakeram_256x128 u_ram (
    .rd_out  (sram_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (sram_clk),
    .ce_in   (sram_ce)
  );

  // Bypass the macro in scan mode so that capture observes the logic around it.
  assign rdata = scan_mode ? wdata : sram_rdata;

endmodule
