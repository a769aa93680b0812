// Two-stage synchronizer
module zdba_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_n;

  // The kit flop has only QN, so the second stage takes the first stage's QN and restores the polarity.
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .QN(stage1_n),
    .D(d),
    .CLK(clk)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .QN(q),
    .D(stage1_n),
    .CLK(clk)
  );

endmodule
