// Clock delay line
module zdba_delay_line #(
  parameter int STAGES = 4
) (
  input  logic a,
  output logic y
);

  logic [STAGES:0] tap;

  assign tap[0] = a;

  // Chain the kit's hold buffers
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    HB4xp67_ASAP7_75t_R u_buf (
      .Y(tap[stage + 1]),
      .A(tap[stage])
    );
  end

  assign y = tap[STAGES];

endmodule
