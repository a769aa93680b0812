// LLID entry store

module zdba_llid_store (
  input  logic         clk,
  input  logic         scan_mode,

  input  logic         rd_en,
  input  logic [10:0]  rd_llid,
  output logic [127:0] rd_data,

  input  logic         wr_en,
  input  logic [10:0]  wr_llid,
  input  logic [127:0] wr_data,

  input  logic         clear_en,
  input  logic [7:0]   clear_row
);

  logic [127:0] bank_rdata [8];
  logic [7:0]   rd_select;

  // bank ports
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic         bank_wr;
    logic         bank_rd;
    logic         bank_ce;
    logic [7:0]   bank_addr;
    logic [127:0] bank_wdata;

    // A write has the port when a read of the same bank coincides. The intake never lets that happen.
    assign bank_wr = clear_en || (wr_en && wr_llid[2:0] == 3'(b));
    assign bank_rd = rd_en && rd_llid[2:0] == 3'(b);
    assign bank_ce = bank_wr || bank_rd;

    always_comb begin
      if (clear_en) begin
        bank_addr = clear_row;
      end else if (bank_wr) begin
        bank_addr = wr_llid[10:3];
      end else begin
        bank_addr = rd_llid[10:3];
      end
    end

    assign bank_wdata = clear_en ? '0 : wr_data;

    zdba_sram_256x128 u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (bank_ce),
      .we        (bank_wr),
      .addr      (bank_addr),
      .wdata     (bank_wdata),
      .rdata     (bank_rdata[b])
    );
  end

  // remember the bank being read
  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_select <= 8'd1 << rd_llid[2:0];
    end
  end

  // Select the read word with a one-hot AND-OR. The bank outputs arrive late from across the store, so the mux is kept two levels deep.
  always_comb begin
    rd_data = '0;
    for (int b = 0; b < 8; b++) begin
      rd_data = rd_data | (bank_rdata[b] & {128{rd_select[b]}});
    end
  end

endmodule
