// Shared state of the shift testbench
`timescale 1ns/1ps
package zdba_shift_pkg;

  // SE checks, set by the testbench and counted by the probes
  bit se_checking = 1'b0;
  logic se_expected = 1'b1;
  longint unsigned se_shift_checks = 0;
  longint unsigned se_capture_checks = 0;
  longint unsigned se_errors = 0;

  // clock arrival at the flops after each scan_clk rise
  realtime last_rise = 0.0;
  realtime flop_arrival_min = 1.0e9;
  realtime flop_arrival_max = -1.0e9;

endpackage
