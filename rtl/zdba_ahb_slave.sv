// AHB-Lite configuration slave
module zdba_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        se,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_done,
  input  logic        rsp_err,
  input  logic [31:0] rsp_rdata,

  input  logic        core_ready_sync,
  input  logic        quiet_sync
);

  localparam logic [15:0] FAB_ID = 16'h2DBA;

  typedef enum logic [1:0] {
    IDLE,
    WRITE_DATA,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic accept;
  logic status_hit;
  logic decode_error;
  logic status_read;
  logic core_access;
  logic [31:0] status_word;
  logic rdata_load;
  logic rdata_clk;
  logic wdata_load;
  logic wdata_clk;

  // address phase decode
  assign accept = ahb_hsel & ahb_hready & ahb_htrans[1] & (state == IDLE);
  assign status_hit = (ahb_haddr[15:2] == 14'd0);
  assign decode_error = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | (status_hit & ahb_hwrite);
  assign status_read = accept & !decode_error & status_hit;
  assign core_access = accept & !decode_error & !status_hit;
  assign status_word = {FAB_ID, 14'd0, quiet_sync, core_ready_sync};

  // transfer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      req_valid <= 1'b0;
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (accept && decode_error) begin
            ahb_hresp <= 1'b1;
            ahb_hreadyout <= 1'b0;
            state <= ERROR;
          end else if (core_access) begin
            ahb_hreadyout <= 1'b0;
            if (ahb_hwrite) begin
              state <= WRITE_DATA;
            end else begin
              req_valid <= 1'b1;
              state <= WAIT;
            end
          end
        end
        WRITE_DATA: begin
          req_valid <= 1'b1;
          state <= WAIT;
        end
        WAIT: begin
          if (rsp_done && rsp_err) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (rsp_done) begin
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          // second cycle of the ERROR response
          ahb_hreadyout <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // request address
  always_ff @(posedge clk) begin
    if (core_access) begin
      req_addr <= ahb_haddr[15:2];
      req_write <= ahb_hwrite;
    end
  end

  // write data, taken in the data phase
  assign wdata_load = (state == WRITE_DATA);

  zdba_icg u_wdata_gate (
    .clk(clk),
    .en(wdata_load),
    .se(se),
    .gclk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    req_wdata <= ahb_hwdata;
  end

  // read data
  assign rdata_load = status_read | ((state == WAIT) & rsp_done);

  zdba_icg u_rdata_gate (
    .clk(clk),
    .en(rdata_load),
    .se(se),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (state == WAIT) begin
      ahb_hrdata <= rsp_rdata;
    end else begin
      ahb_hrdata <= status_word;
    end
  end

endmodule
