// Clock multiplexer
module zdba_clock_mux (
  input  logic a,
  input  logic b,
  input  logic sel,
  output logic y
);

  logic sel_n;

  INVx1_ASAP7_75t_R u_sel_inv (
    .Y(sel_n),
    .A(sel)
  );

  // Pass b when sel is high. The select is static or changes only while both inputs are low, so the AND-OR cannot glitch.
  AO22x2_ASAP7_75t_R u_mux (
    .Y(y),
    .A1(b),
    .A2(sel),
    .B1(a),
    .B2(sel_n)
  );

endmodule
