// Clock buffer
module zdba_clock_buffer (
  input  logic a,
  output logic y
);

  BUFx4_ASAP7_75t_R u_buf (
    .Y(y),
    .A(a)
  );

endmodule
