// Integrated clock gate
module zdba_icg (
  input  logic clk,
  input  logic en,
  input  logic se,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK(gclk),
    .ENA(en),
    .SE(se),
    .CLK(clk)
  );

endmodule
