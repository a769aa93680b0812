// Hold buffer with a typical delay
`timescale 1ns/1ps

module HB4xp67_ASAP7_75t_R (
  output wire Y,
  input  wire A
);

  // Give each stage 65 ps, its typical delay, so the stagger lines offset the group test clocks in simulation.
  // Hold buffers in a netlist get the same delay, far below any clock period.
  assign #0.065 Y = A;

endmodule
