// Zastrugi-DBA testbench pins
`timescale 1ns/1ps

interface zdba_tb_if (
  input logic core_clk,
  input logic fab_clk,
  input logic scan_clk
);

  logic core_rst_n = 0;
  logic core_rst_n_seen = 0;
  logic fab_rst_n = 0;
  logic fab_rst_n_seen = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic rpt_valid = 0;
  logic rpt_ready;
  logic [127:0] rpt_data = '0;
  logic [31:0] mpcp_time = '0;

  logic gnt_valid;
  logic gnt_ready = 0;
  logic [127:0] gnt_data;

  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // another slave's wait states hold the bus ready low
  logic foreign_wait = 0;

  // clock enables for the shift run
  logic core_clock_on = 1;
  logic fab_clock_on = 1;
  logic scan_clock_on = 0;

  // scan_en as copied to the design
  logic scan_en_seen = 0;

  // timed core_rst_n pulse
  logic rst_pulse_armed = 0;
  real rst_pulse_from_ns = 0.0;
  real rst_pulse_to_ns = 0.0;

  // timed scan_en rise
  logic scan_en_rise_armed = 0;
  real scan_en_rise_ns = 0.0;

endinterface
