// Configuration crossing
module zdba_cfg_cdc (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        se,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:2] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_done,
  output logic        rsp_err,
  output logic [31:0] rsp_rdata,
  output logic        core_ready_sync,
  output logic        quiet_sync,

  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [15:2] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic        cfg_err,
  input  logic [31:0] cfg_rdata,
  input  logic        core_ready,
  input  logic        quiet
);

  typedef enum logic [1:0] {
    FAB_IDLE,
    FAB_PENDING,
    FAB_WAIT
  } fab_state_t;

  typedef enum logic [1:0] {
    CORE_RELEASE,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  fab_state_t fab_state;
  logic fab_req;
  logic ack_sync;
  logic fab_waiting;
  logic fab_start;
  logic fab_finish;
  logic hold_clk;
  logic hold_write;
  logic [15:2] hold_addr;
  logic [31:0] hold_wdata;
  logic rsp_clk;

  core_state_t core_state;
  logic core_ack;
  logic req_sync;
  logic abandoned;
  logic core_take;
  logic core_finish;
  logic take_clk;
  logic result_clk;
  logic result_err;
  logic [31:0] result_rdata;

  // fabric synchronizers
  zdba_sync2 u_ack_sync (
    .clk(fab_clk),
    .d(core_ack),
    .q(ack_sync)
  );

  zdba_sync2 u_ready_sync (
    .clk(fab_clk),
    .d(core_ready),
    .q(core_ready_sync)
  );

  zdba_sync2 u_quiet_sync (
    .clk(fab_clk),
    .d(quiet),
    .q(quiet_sync)
  );

  // fabric handshake
  assign fab_waiting = req_valid | (fab_state == FAB_PENDING);
  assign fab_start = fab_waiting & core_ready_sync & !ack_sync;
  assign fab_finish = (fab_state == FAB_WAIT) & ack_sync;

  // A request waits in FAB_PENDING until the acknowledge of the previous one, possibly from before a fabric reset,
  // has fallen. It ends with ERROR whenever the synchronized core_ready is low.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_state <= FAB_IDLE;
      fab_req <= 1'b0;
      rsp_done <= 1'b0;
      rsp_err <= 1'b0;
    end else begin
      rsp_done <= 1'b0;
      case (fab_state)
        FAB_WAIT: begin
          if (ack_sync) begin
            fab_req <= 1'b0;
            rsp_done <= 1'b1;
            rsp_err <= result_err;
            fab_state <= FAB_IDLE;
          end else if (!core_ready_sync) begin
            fab_req <= 1'b0;
            rsp_done <= 1'b1;
            rsp_err <= 1'b1;
            fab_state <= FAB_IDLE;
          end
        end
        default: begin
          if (fab_waiting && !core_ready_sync) begin
            rsp_done <= 1'b1;
            rsp_err <= 1'b1;
            fab_state <= FAB_IDLE;
          end else if (fab_start) begin
            fab_req <= 1'b1;
            fab_state <= FAB_WAIT;
          end else if (fab_waiting) begin
            fab_state <= FAB_PENDING;
          end
        end
      endcase
    end
  end

  // Hold the request in flops without reset, loaded only as req rises, so a fabric reset cannot change what the core samples
  zdba_icg u_hold_gate (
    .clk(fab_clk),
    .en(fab_start),
    .se(se),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= req_write;
    hold_addr <= req_addr;
    hold_wdata <= req_wdata;
  end

  // read data, qualified by the synchronized acknowledge
  zdba_icg u_rsp_gate (
    .clk(fab_clk),
    .en(fab_finish),
    .se(se),
    .gclk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_rdata <= result_rdata;
  end

  // core synchronizer
  zdba_sync2 u_req_sync (
    .clk(core_clk),
    .d(fab_req),
    .q(req_sync)
  );

  // core handshake
  assign core_take = (core_state == CORE_IDLE) & req_sync;
  assign core_finish = (core_state == CORE_BUSY) & cfg_done;

  // After a core reset, or once req falls during an access, the core waits for req low before it takes another
  // request. A request dropped during an access is not acknowledged, so the core never acts twice on one request.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_RELEASE;
      core_ack <= 1'b0;
      cfg_valid <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      case (core_state)
        CORE_RELEASE: begin
          if (!req_sync) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (req_sync) begin
            cfg_valid <= 1'b1;
            abandoned <= 1'b0;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (!req_sync) begin
            abandoned <= 1'b1;
          end
          if (cfg_done && (abandoned || !req_sync)) begin
            core_state <= CORE_IDLE;
          end else if (cfg_done) begin
            core_ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // request capture, qualified by the synchronized req
  zdba_icg u_take_gate (
    .clk(core_clk),
    .en(core_take),
    .se(se),
    .gclk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    cfg_write <= hold_write;
    cfg_addr <= hold_addr;
    cfg_wdata <= hold_wdata;
  end

  // Keep the result in flops without reset until the fabric has seen the acknowledge
  zdba_icg u_result_gate (
    .clk(core_clk),
    .en(core_finish),
    .se(se),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_err <= cfg_err;
    result_rdata <= cfg_rdata;
  end

endmodule
