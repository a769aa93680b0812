// Zastrugi-DBA top-level testbench
`timescale 1ns/1ps

module zdba_tb;

  import zdba_bench::*;

  localparam real FAB_PERIOD_NS = 2.5;
  localparam real SCAN_PERIOD_NS = 5.0;

  real core_period_ns = 0.909;
  logic core_clk = 0;
  logic fab_clk = 0;
  logic scan_clk = 0;

  zdba_tb_if pins (
    .core_clk (core_clk),
    .fab_clk  (fab_clk),
    .scan_clk (scan_clk)
  );

  // clocks; the core period comes from the run's arguments
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.909;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = pins.core_clock_on ? ~core_clk : 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = pins.fab_clock_on ? ~fab_clk : 1'b0;
    end
  end

  initial begin
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = pins.scan_clock_on ? ~scan_clk : 1'b0;
    end
  end

  // The design's inputs are copied from the bench's pins by this module a little after each clock edge,
  // later than the bench drives them. Verilator did not always re-evaluate design logic fed straight
  // from pins written through the virtual interface, while writes from a module process are safe.
  // The resets as copied go back to the bench, which counts reset edges from what the design saw.
  logic core_rst_n;
  logic fab_rst_n;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic rpt_valid;
  logic [127:0] rpt_data;
  logic [31:0] mpcp_time;
  logic gnt_ready;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic foreign_wait;

  task automatic copy_pins();
    core_rst_n = pins.core_rst_n;
    fab_rst_n = pins.fab_rst_n;
    scan_mode = pins.scan_mode;
    scan_en = pins.scan_en;
    scan_in = pins.scan_in;
    rpt_valid = pins.rpt_valid;
    rpt_data = pins.rpt_data;
    mpcp_time = pins.mpcp_time;
    gnt_ready = pins.gnt_ready;
    ahb_hsel = pins.ahb_hsel;
    ahb_haddr = pins.ahb_haddr;
    ahb_htrans = pins.ahb_htrans;
    ahb_hwrite = pins.ahb_hwrite;
    ahb_hsize = pins.ahb_hsize;
    ahb_hwdata = pins.ahb_hwdata;
    foreign_wait = pins.foreign_wait;
    pins.core_rst_n_seen = core_rst_n;
    pins.fab_rst_n_seen = fab_rst_n;
    pins.scan_en_seen = scan_en;
  endtask

  initial copy_pins();

  always @(posedge core_clk) begin
    #0.3;
    copy_pins();
  end

  always @(posedge fab_clk) begin
    #0.4;
    copy_pins();
  end

  always @(posedge scan_clk) begin
    #1.1;
    copy_pins();
  end

  // Copy twice more in the low phase of scan_clk, before and after the fall of the group 3 test clock,
  // so the scan run can change scan_en on either side of that edge.
  always @(negedge scan_clk) begin
    #0.5;
    copy_pins();
    #0.5;
    copy_pins();
  end

  // Drive the armed core_rst_n pulse, timed from the next rising edge of scan_clk. It is written to the design
  // directly and must lie between the copies above, from 1.4 ns before that edge to 1.0 ns after it.
  always @(negedge scan_clk) begin
    if (pins.rst_pulse_armed) begin
      #(SCAN_PERIOD_NS / 2.0 + pins.rst_pulse_from_ns);
      core_rst_n = 1'b0;
      pins.core_rst_n_seen = 1'b0;
      #(pins.rst_pulse_to_ns - pins.rst_pulse_from_ns);
      core_rst_n = pins.core_rst_n;
      pins.core_rst_n_seen = core_rst_n;
    end
  end

  // Raise scan_en at the armed time after a falling edge of scan_clk. The pins are set as well, so that the
  // later copies keep it high.
  always @(negedge scan_clk) begin
    if (pins.scan_en_rise_armed) begin
      #(pins.scan_en_rise_ns);
      pins.scan_en = 1'b1;
      scan_en = 1'b1;
      pins.scan_en_seen = 1'b1;
    end
  end

  // the bus ready is the slave's own, unless another slave holds it low
  logic ahb_hready;
  assign ahb_hready = foreign_wait ? 1'b0 : pins.ahb_hreadyout;

  zastrugi_dba dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (pins.scan_out),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (pins.rpt_ready),
    .rpt_data      (rpt_data),
    .mpcp_time     (mpcp_time),
    .gnt_valid     (pins.gnt_valid),
    .gnt_ready     (gnt_ready),
    .gnt_data      (pins.gnt_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (pins.ahb_hreadyout),
    .ahb_hresp     (pins.ahb_hresp),
    .ahb_hrdata    (pins.ahb_hrdata)
  );

  testbench bench;

  initial begin
    #0.01;
    bench = new(pins, core_period_ns);
    bench.run();
  end

endmodule
