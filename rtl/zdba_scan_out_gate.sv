// Scan output gate
module zdba_scan_out_gate (
  input  logic tail,
  input  logic scan_mode,
  output logic y
);

  // Hold the output low outside scan_mode
  AND2x2_ASAP7_75t_R u_and (
    .Y(y),
    .A(tail),
    .B(scan_mode)
  );

endmodule
