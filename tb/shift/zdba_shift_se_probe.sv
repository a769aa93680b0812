// SE check at a scan flop
`timescale 1ns/1ps
module zdba_shift_se_probe (
  input logic clk,
  input logic se
);

  import zdba_shift_pkg::*;

  always @(posedge clk) begin
    if (se_checking) begin
      if (se_expected) se_shift_checks++;
      else se_capture_checks++;
      if ($realtime - last_rise < flop_arrival_min) flop_arrival_min = $realtime - last_rise;
      if ($realtime - last_rise > flop_arrival_max) flop_arrival_max = $realtime - last_rise;
      if (se !== se_expected) begin
        se_errors++;
        if (se_errors <= 10)
          $display("SHIFT error: SE is %b at %m at %0.3f ns, %b expected", se, $realtime, se_expected);
      end
    end
  end

endmodule
