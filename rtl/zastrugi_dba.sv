// Zastrugi-DBA upstream grant scheduler
module zastrugi_dba #(
  parameter int SEARCH_LANES = 8
) (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic core_rst_n,
  input  logic fab_rst_n,

  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic rpt_valid,
  output logic rpt_ready,
  input  logic [127:0] rpt_data,
  input  logic [31:0] mpcp_time,

  output logic gnt_valid,
  input  logic gnt_ready,
  output logic [127:0] gnt_data,

  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  import zdba_pkg::*;

  // clock roots and resets
  logic [3:0] core_clk_root;
  logic fab_clk_root;
  logic core_rst_n_sync;
  logic fab_rst_n_sync;
  logic se;
  logic shift_hold;

  zdba_clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .fab_rst_n       (fab_rst_n),
    .core_clk_root   (core_clk_root),
    .fab_clk_root    (fab_clk_root),
    .core_rst_n_sync (core_rst_n_sync),
    .fab_rst_n_sync  (fab_rst_n_sync),
    .se              (se),
    .shift_hold      (shift_hold)
  );

  // functional outputs of the units, held low at the ports while the chains shift
  logic rpt_ready_unit;
  logic gnt_valid_unit;
  logic [127:0] gnt_data_unit;
  logic ahb_hreadyout_unit;
  logic ahb_hresp_unit;
  logic [31:0] ahb_hrdata_unit;

  // fabric side and crossing
  logic fab_req_valid;
  logic fab_req_write;
  logic [15:2] fab_req_addr;
  logic [31:0] fab_req_wdata;
  logic fab_rsp_done;
  logic fab_rsp_err;
  logic [31:0] fab_rsp_rdata;
  logic core_ready_sync;
  logic quiet_sync;

  logic cfg_valid;
  logic cfg_write;
  logic [15:2] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_done;
  logic cfg_err;
  logic [31:0] cfg_rdata;

  zdba_ahb_slave u_ahb_slave (
    .clk             (fab_clk_root),
    .rst_n           (fab_rst_n_sync),
    .se              (se),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout_unit),
    .ahb_hresp       (ahb_hresp_unit),
    .ahb_hrdata      (ahb_hrdata_unit),
    .req_valid       (fab_req_valid),
    .req_write       (fab_req_write),
    .req_addr        (fab_req_addr),
    .req_wdata       (fab_req_wdata),
    .rsp_done        (fab_rsp_done),
    .rsp_err         (fab_rsp_err),
    .rsp_rdata       (fab_rsp_rdata),
    .core_ready_sync (core_ready_sync),
    .quiet_sync      (quiet_sync)
  );

  logic init_done;
  logic quiet;

  zdba_cfg_cdc u_cdc (
    .fab_clk         (fab_clk_root),
    .fab_rst_n       (fab_rst_n_sync),
    .core_clk        (core_clk_root[0]),
    .core_rst_n      (core_rst_n_sync),
    .se              (se),
    .req_valid       (fab_req_valid),
    .req_write       (fab_req_write),
    .req_addr        (fab_req_addr),
    .req_wdata       (fab_req_wdata),
    .rsp_done        (fab_rsp_done),
    .rsp_err         (fab_rsp_err),
    .rsp_rdata       (fab_rsp_rdata),
    .core_ready_sync (core_ready_sync),
    .quiet_sync      (quiet_sync),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_err         (cfg_err),
    .cfg_rdata       (cfg_rdata),
    .core_ready      (init_done),
    .quiet           (quiet)
  );

  // registers and SLA profiles
  logic llid_cfg_valid;
  logic llid_cfg_ready;
  logic llid_cfg_write;
  logic [10:0] llid_cfg_llid;
  logic [1:0] llid_cfg_word;
  logic [31:0] llid_cfg_wdata;
  logic llid_cfg_done;
  logic [31:0] llid_cfg_rdata;
  logic map_rd_valid;
  logic map_rd_ready;
  logic map_rd_channel;
  logic [9:0] map_rd_word;
  logic map_rd_half;
  logic map_rd_done;
  logic [31:0] map_rd_data;
  logic [4:0] profile_index;
  profile_t profile;
  logic sched_enable;
  logic [15:0] lead;
  logic [15:0] horizon_guard;
  logic clipped;
  logic cnt_report;
  logic cnt_grant;
  logic cnt_nofit;
  logic cnt_dropped;
  logic cnt_noreq;

  zdba_regs u_regs (
    .clk            (core_clk_root[0]),
    .rst_n          (core_rst_n_sync),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_err        (cfg_err),
    .cfg_rdata      (cfg_rdata),
    .llid_cfg_valid (llid_cfg_valid),
    .llid_cfg_ready (llid_cfg_ready),
    .llid_cfg_write (llid_cfg_write),
    .llid_cfg_llid  (llid_cfg_llid),
    .llid_cfg_word  (llid_cfg_word),
    .llid_cfg_wdata (llid_cfg_wdata),
    .llid_cfg_done  (llid_cfg_done),
    .llid_cfg_rdata (llid_cfg_rdata),
    .map_rd_valid   (map_rd_valid),
    .map_rd_ready   (map_rd_ready),
    .map_rd_channel (map_rd_channel),
    .map_rd_word    (map_rd_word),
    .map_rd_half    (map_rd_half),
    .map_rd_done    (map_rd_done),
    .map_rd_data    (map_rd_data),
    .profile_index  (profile_index),
    .profile        (profile),
    .sched_enable   (sched_enable),
    .lead           (lead),
    .horizon_guard  (horizon_guard),
    .init_done      (init_done),
    .quiet          (quiet),
    .clipped        (clipped),
    .cnt_report     (cnt_report),
    .cnt_grant      (cnt_grant),
    .cnt_nofit      (cnt_nofit),
    .cnt_dropped    (cnt_dropped),
    .cnt_noreq      (cnt_noreq)
  );

  // report intake and LLID store
  logic [31:0] now_time;
  logic map_init_done;
  logic refund_valid;
  logic refund_ready;
  logic [10:0] refund_llid;
  logic [19:0] refund_bytes;
  logic refund_assured;
  logic [19:0] stage5_bytes;
  logic [2:0] stage5_mode;
  logic [12:0] stage5_overhead;
  logic sz_valid;
  logic [10:0] sz_llid;
  logic [19:0] sz_bytes;
  logic [2:0] sz_mode;
  logic [15:0] sz_rtt;
  logic sz_assured;
  logic [31:0] sz_timestamp;
  logic [3:0] queue_count;

  zdba_intake u_intake (
    .clk             (core_clk_root[1]),
    .rst_n           (core_rst_n_sync),
    .scan_mode       (scan_mode),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (rpt_ready_unit),
    .rpt_data        (rpt_data),
    .now_time        (now_time),
    .sched_enable    (sched_enable),
    .map_init_done   (map_init_done),
    .init_done       (init_done),
    .quiet           (quiet),
    .llid_cfg_valid  (llid_cfg_valid),
    .llid_cfg_ready  (llid_cfg_ready),
    .llid_cfg_write  (llid_cfg_write),
    .llid_cfg_llid   (llid_cfg_llid),
    .llid_cfg_word   (llid_cfg_word),
    .llid_cfg_wdata  (llid_cfg_wdata),
    .llid_cfg_done   (llid_cfg_done),
    .llid_cfg_rdata  (llid_cfg_rdata),
    .profile_index   (profile_index),
    .profile         (profile),
    .refund_valid    (refund_valid),
    .refund_ready    (refund_ready),
    .refund_llid     (refund_llid),
    .refund_bytes    (refund_bytes),
    .refund_assured  (refund_assured),
    .stage5_bytes    (stage5_bytes),
    .stage5_mode     (stage5_mode),
    .stage5_overhead (stage5_overhead),
    .sz_valid        (sz_valid),
    .sz_llid         (sz_llid),
    .sz_bytes        (sz_bytes),
    .sz_mode         (sz_mode),
    .sz_rtt          (sz_rtt),
    .sz_assured      (sz_assured),
    .sz_timestamp    (sz_timestamp),
    .queue_count     (queue_count),
    .cnt_report      (cnt_report),
    .cnt_dropped     (cnt_dropped),
    .cnt_noreq       (cnt_noreq),
    .cnt_nofit       (cnt_nofit)
  );

  // grant sizer and request queue
  logic req_valid;
  search_req_t req;
  logic req_ready;

  zdba_sizer u_sizer (
    .clk             (core_clk_root[2]),
    .rst_n           (core_rst_n_sync),
    .stage5_bytes    (stage5_bytes),
    .stage5_mode     (stage5_mode),
    .stage5_overhead (stage5_overhead),
    .sz_valid        (sz_valid),
    .sz_llid         (sz_llid),
    .sz_bytes        (sz_bytes),
    .sz_mode         (sz_mode),
    .sz_rtt          (sz_rtt),
    .sz_assured      (sz_assured),
    .sz_timestamp    (sz_timestamp),
    .req_valid       (req_valid),
    .req             (req),
    .req_ready       (req_ready),
    .queue_count     (queue_count),
    .clipped         (clipped)
  );

  // timeline maps and search
  logic [2:0] grant_free;
  logic res_valid;
  search_res_t res;

  zdba_timeline #(
    .SEARCH_LANES (SEARCH_LANES)
  ) u_timeline (
    .clk            (core_clk_root[3]),
    .rst_n          (core_rst_n_sync),
    .scan_mode      (scan_mode),
    .mpcp_time      (mpcp_time),
    .now_time       (now_time),
    .lead           (lead),
    .horizon_guard  (horizon_guard),
    .init_done      (map_init_done),
    .req_valid      (req_valid),
    .req            (req),
    .req_ready      (req_ready),
    .grant_free     (grant_free),
    .res_valid      (res_valid),
    .res            (res),
    .refund_valid   (refund_valid),
    .refund_llid    (refund_llid),
    .refund_bytes   (refund_bytes),
    .refund_assured (refund_assured),
    .refund_ready   (refund_ready),
    .map_rd_valid   (map_rd_valid),
    .map_rd_channel (map_rd_channel),
    .map_rd_word    (map_rd_word),
    .map_rd_half    (map_rd_half),
    .map_rd_ready   (map_rd_ready),
    .map_rd_done    (map_rd_done),
    .map_rd_data    (map_rd_data)
  );

  // grant output
  zdba_grant_out u_grant_out (
    .clk        (core_clk_root[2]),
    .rst_n      (core_rst_n_sync),
    .res_valid  (res_valid),
    .res        (res),
    .grant_free (grant_free),
    .gnt_valid  (gnt_valid_unit),
    .gnt_ready  (gnt_ready),
    .gnt_data   (gnt_data_unit),
    .cnt_grant  (cnt_grant)
  );

  // Hold the functional outputs low while the chains shift. The stagger launches group 0 up to
  // 1.5 steps ahead of the mean test clock that the port budgets count from, and the ports'
  // functional budgets leave no room for hold delay.
  assign rpt_ready = rpt_ready_unit & ~shift_hold;
  assign gnt_valid = gnt_valid_unit & ~shift_hold;
  assign gnt_data = gnt_data_unit & {128{~shift_hold}};
  assign ahb_hreadyout = ahb_hreadyout_unit & ~shift_hold;
  assign ahb_hresp = ahb_hresp_unit & ~shift_hold;
  assign ahb_hrdata = ahb_hrdata_unit & {32{~shift_hold}};

  // scan chain tails; the layout stitches the chains and drives these gates
  genvar chain;
  generate
    for (chain = 0; chain < 16; chain++) begin : g_scan_out
      zdba_scan_out_gate u_gate (
        .tail      (1'b0),
        .scan_mode (scan_mode),
        .y         (scan_out[chain])
      );
    end
  endgenerate

endmodule
