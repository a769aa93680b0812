// LLID entry store

module zdba_llid_store (
  input  logic         clk,
  input  logic         scan_mode,

  // rd_data is the entry read at the previous edge, registered here
  input  logic         rd_en,
  input  logic [10:0]  rd_llid,
  output logic [127:0] rd_data,

  input  logic         wr_en,
  input  logic [10:0]  wr_llid,
  input  logic [127:0] wr_data,

  input  logic         clear_en,
  input  logic [7:0]   clear_row
);

  // Banks whose SRAM pins face one channel share a merge register, so no select runs the length of the store.
  localparam int GROUPS = 5;
  localparam int GROUP_FIRST [GROUPS] = '{0, 1, 3, 5, 7};
  localparam int GROUP_LAST [GROUPS] = '{0, 2, 4, 6, 7};

  logic [127:0] bank_rdata [8];
  logic [7:0]   bank_read;
  logic [7:0]   direct_read;
  logic [GROUPS-1:0][103:9] group_data;
  logic [8:0]   direct_low;
  logic [127:104] direct_high;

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

  // remember the bank being read, once for the groups and once for the direct fields
  always_ff @(posedge clk) begin
    if (rd_en) begin
      for (int b = 0; b < 8; b++) begin
        bank_read[b] <= rd_llid[2:0] == 3'(b);
        direct_read[b] <= rd_llid[2:0] == 3'(b);
      end
    end
  end

  // register the fields that only travel on (bits 103:9) beside each group of banks
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [103:9] merged;
    always_comb begin
      merged = '0;
      for (int b = GROUP_FIRST[group]; b <= GROUP_LAST[group]; b++) begin
        merged = merged | (bank_rdata[b][103:9] & {95{bank_read[b]}});
      end
    end

    always_ff @(posedge clk) begin
      group_data[group] <= merged;
    end
  end

  // Register the fields that stage 3 computes with (enable, mode, profile and last update time) straight
  // from the banks, because a second merge would not fit in front of the profile read.
  always_ff @(posedge clk) begin
    logic [8:0] merged_low;
    logic [127:104] merged_high;
    merged_low = '0;
    merged_high = '0;
    for (int b = 0; b < 8; b++) begin
      merged_low = merged_low | (bank_rdata[b][8:0] & {9{direct_read[b]}});
      merged_high = merged_high | (bank_rdata[b][127:104] & {24{direct_read[b]}});
    end
    direct_low <= merged_low;
    direct_high <= merged_high;
  end

  // merge the groups into the entry
  always_comb begin
    rd_data = {direct_high, 95'd0, direct_low};
    for (int group = 0; group < GROUPS; group++) begin
      rd_data[103:9] = rd_data[103:9] | group_data[group];
    end
  end

endmodule
