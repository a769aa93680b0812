// Core configuration registers

module zdba_regs
  import zdba_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // access from the configuration crossing
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [15:2]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,

  // LLID window to the intake
  output logic         llid_cfg_valid,
  input  logic         llid_cfg_ready,
  output logic         llid_cfg_write,
  output logic [10:0]  llid_cfg_llid,
  output logic [1:0]   llid_cfg_word,
  output logic [31:0]  llid_cfg_wdata,
  input  logic         llid_cfg_done,
  input  logic [31:0]  llid_cfg_rdata,

  // map window to the timeline
  output logic         map_rd_valid,
  input  logic         map_rd_ready,
  output logic         map_rd_channel,
  output logic [9:0]   map_rd_word,
  output logic         map_rd_half,
  input  logic         map_rd_done,
  input  logic [31:0]  map_rd_data,

  // SLA profile lookup
  input  logic [4:0]   profile_index,
  output profile_t     profile,

  // control and status
  output logic         sched_enable,
  output logic [15:0]  lead,
  output logic [15:0]  horizon_guard,
  input  logic         init_done,
  input  logic         quiet,
  input  logic         clipped,

  // event pulses
  input  logic         cnt_report,
  input  logic         cnt_grant,
  input  logic         cnt_nofit,
  input  logic         cnt_dropped,
  input  logic         cnt_noreq
);

  localparam logic [3:0] REG_CTRL = 4'h1;
  localparam logic [3:0] REG_STATUS = 4'h2;
  localparam logic [3:0] REG_LEAD = 4'h3;
  localparam logic [3:0] REG_HORIZON_GUARD = 4'h4;
  localparam logic [3:0] REG_CNT_REPORTS = 4'h5;
  localparam logic [3:0] REG_CNT_GRANTS = 4'h6;
  localparam logic [3:0] REG_CNT_NOFIT = 4'h7;
  localparam logic [3:0] REG_CNT_DROPPED = 4'h8;
  localparam logic [3:0] REG_CNT_NOREQ = 4'h9;

  // Register each access from the crossing, so no core path starts at its held fabric flops.
  logic        request_valid;
  logic        request_write;
  logic [14:2] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr[14:2];
      request_wdata <= cfg_wdata;
    end
  end

  // decode the word address as it is registered
  logic       cfg_hit_llid;
  logic       cfg_hit_map;
  logic       cfg_hit_profile;
  logic       cfg_hit_low;
  logic [3:0] cfg_low_index;
  logic       cfg_low_writable;
  logic       cfg_low_readable;
  logic       cfg_decode_error;

  assign cfg_hit_llid = cfg_addr[15];
  assign cfg_hit_map = cfg_addr[15:14] == 2'b01;
  assign cfg_hit_profile = cfg_addr[15:8] == 8'h01;
  assign cfg_hit_low = cfg_addr[15:6] == '0;
  assign cfg_low_index = cfg_addr[5:2];

  assign cfg_low_writable = cfg_low_index == REG_CTRL || cfg_low_index == REG_LEAD || cfg_low_index == REG_HORIZON_GUARD;
  assign cfg_low_readable = cfg_low_index >= REG_CTRL && cfg_low_index <= REG_CNT_NOREQ;

  always_comb begin
    if (cfg_hit_llid || cfg_hit_profile) begin
      cfg_decode_error = 1'b0;
    end else if (cfg_hit_map) begin
      cfg_decode_error = cfg_write;
    end else if (cfg_hit_low) begin
      cfg_decode_error = cfg_write ? !cfg_low_writable : !cfg_low_readable;
    end else begin
      cfg_decode_error = 1'b1;
    end
  end

  // Keep one select bit for each register word, so reads and writes need no decoder behind the request register.
  logic        hit_llid;
  logic        hit_map;
  logic        decode_error;
  logic [15:0] low_select;
  logic [31:0] rate_select;
  logic [31:0] limit_select;

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      hit_llid <= cfg_hit_llid;
      hit_map <= cfg_hit_map;
      decode_error <= cfg_decode_error;
      low_select <= cfg_hit_low ? 16'b1 << cfg_low_index : '0;
      rate_select <= cfg_hit_profile && !cfg_addr[2] ? 32'b1 << cfg_addr[7:3] : '0;
      limit_select <= cfg_hit_profile && cfg_addr[2] ? 32'b1 << cfg_addr[7:3] : '0;
    end
  end

  logic access_error;

  assign access_error = !init_done || decode_error;

  // registers
  logic [15:0] assured_rate [32];
  logic [15:0] peak_rate [32];
  logic [19:0] max_grant [32];
  logic [7:0]  guard [32];
  logic        clipped_seen;
  logic [31:0] count_reports;
  logic [31:0] count_grants;
  logic [31:0] count_nofit;
  logic [31:0] count_dropped;
  logic [31:0] count_noreq;

  logic        local_access;
  logic        local_write;

  assign local_access = request_valid && !access_error && !hit_llid && !hit_map;
  assign local_write = local_access && request_write;

  // profile table
  for (genvar p = 0; p < 32; p++) begin : g_profile
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        assured_rate[p] <= '0;
        peak_rate[p] <= '0;
        max_grant[p] <= '0;
        guard[p] <= '0;
      end else if (local_write && limit_select[p]) begin
        max_grant[p] <= request_wdata[19:0];
        guard[p] <= request_wdata[27:20];
      end else if (local_write && rate_select[p]) begin
        assured_rate[p] <= request_wdata[15:0];
        peak_rate[p] <= request_wdata[31:16];
      end
    end
  end

  always_comb begin
    profile.assured_rate = assured_rate[profile_index];
    profile.peak_rate = peak_rate[profile_index];
    profile.max_grant = max_grant[profile_index];
    profile.guard = guard[profile_index];
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_enable <= 1'b1;
      lead <= 16'd2048;
      horizon_guard <= 16'd64;
    end else if (local_write) begin
      if (low_select[REG_CTRL]) begin
        sched_enable <= request_wdata[0];
      end
      if (low_select[REG_LEAD]) begin
        lead <= request_wdata[15:0];
      end
      if (low_select[REG_HORIZON_GUARD]) begin
        horizon_guard <= request_wdata[15:0];
      end
    end
  end

  // A clip in the same cycle as the clearing write stays set, so no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clipped_seen <= 1'b0;
    end else if (clipped) begin
      clipped_seen <= 1'b1;
    end else if (local_write && low_select[REG_CTRL] && request_wdata[8]) begin
      clipped_seen <= 1'b0;
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_reports <= '0;
      count_grants <= '0;
      count_nofit <= '0;
      count_dropped <= '0;
      count_noreq <= '0;
    end else begin
      if (cnt_report) begin
        count_reports <= count_reports + 32'd1;
      end
      if (cnt_grant) begin
        count_grants <= count_grants + 32'd1;
      end
      if (cnt_nofit) begin
        count_nofit <= count_nofit + 32'd1;
      end
      if (cnt_dropped) begin
        count_dropped <= count_dropped + 32'd1;
      end
      if (cnt_noreq) begin
        count_noreq <= count_noreq + 32'd1;
      end
    end
  end

  // local read data, an OR of the selected words
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    for (int p = 0; p < 32; p++) begin
      local_rdata = local_rdata | ({peak_rate[p], assured_rate[p]} & {32{rate_select[p]}});
      local_rdata = local_rdata | ({4'd0, guard[p], max_grant[p]} & {32{limit_select[p]}});
    end
    local_rdata = local_rdata | ({31'd0, sched_enable} & {32{low_select[REG_CTRL]}});
    local_rdata = local_rdata | ({29'd0, clipped_seen, quiet, init_done} & {32{low_select[REG_STATUS]}});
    local_rdata = local_rdata | ({16'd0, lead} & {32{low_select[REG_LEAD]}});
    local_rdata = local_rdata | ({16'd0, horizon_guard} & {32{low_select[REG_HORIZON_GUARD]}});
    local_rdata = local_rdata | (count_reports & {32{low_select[REG_CNT_REPORTS]}});
    local_rdata = local_rdata | (count_grants & {32{low_select[REG_CNT_GRANTS]}});
    local_rdata = local_rdata | (count_nofit & {32{low_select[REG_CNT_NOFIT]}});
    local_rdata = local_rdata | (count_dropped & {32{low_select[REG_CNT_DROPPED]}});
    local_rdata = local_rdata | (count_noreq & {32{low_select[REG_CNT_NOREQ]}});
  end

  // forward window accesses
  logic llid_wait;
  logic map_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llid_cfg_valid <= 1'b0;
      llid_wait <= 1'b0;
      map_rd_valid <= 1'b0;
      map_wait <= 1'b0;
    end else begin
      if (request_valid && !access_error && hit_llid) begin
        llid_cfg_valid <= 1'b1;
        llid_wait <= 1'b1;
      end else begin
        if (llid_cfg_ready) begin
          llid_cfg_valid <= 1'b0;
        end
        if (llid_cfg_done) begin
          llid_wait <= 1'b0;
        end
      end
      if (request_valid && !access_error && hit_map) begin
        map_rd_valid <= 1'b1;
        map_wait <= 1'b1;
      end else begin
        if (map_rd_ready) begin
          map_rd_valid <= 1'b0;
        end
        if (map_rd_done) begin
          map_wait <= 1'b0;
        end
      end
    end
  end

  assign llid_cfg_write = request_write;
  assign llid_cfg_llid = request_addr[14:4];
  assign llid_cfg_word = request_addr[3:2];
  assign llid_cfg_wdata = request_wdata;

  assign map_rd_channel = request_addr[13];
  assign map_rd_word = request_addr[12:3];
  assign map_rd_half = request_addr[2];

  // respond to the crossing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      cfg_done <= (request_valid && (access_error || local_access)) || (llid_wait && llid_cfg_done) || (map_wait && map_rd_done);
      cfg_err <= request_valid && access_error;
    end
  end

  // The intake registers an LLID word one edge after its done pulse, so only the choice is held here.
  logic [31:0] held_rdata;
  logic        rdata_from_llid;

  always_ff @(posedge clk) begin
    if (request_valid && local_access) begin
      held_rdata <= local_rdata;
    end else if (map_wait && map_rd_done && !(llid_wait && llid_cfg_done)) begin
      held_rdata <= map_rd_data;
    end else if (request_valid && access_error) begin
      held_rdata <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_from_llid <= 1'b0;
    end else if (request_valid && local_access) begin
      rdata_from_llid <= 1'b0;
    end else if (llid_wait && llid_cfg_done) begin
      rdata_from_llid <= 1'b1;
    end else if (map_wait && map_rd_done) begin
      rdata_from_llid <= 1'b0;
    end else if (request_valid && access_error) begin
      rdata_from_llid <= 1'b0;
    end
  end

  assign cfg_rdata = rdata_from_llid ? llid_cfg_rdata : held_rdata;

endmodule
