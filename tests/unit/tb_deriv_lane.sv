module tb_deriv_lane;

  localparam string NAME = "deriv_lane";
  localparam int IN_W = 192;
  localparam int OUT_W = 32;
  localparam int LATENCY = 12;

`include "unit_driver.svh"

  deriv_lane #(.TAG_W(8)) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .taps      (operands[191:64]),
    .coef      (operands[63:0]),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .derivative (result)
  );

endmodule
