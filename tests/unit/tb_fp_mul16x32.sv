module tb_fp_mul16x32;

  localparam string NAME = "fp_mul16x32";
  localparam int IN_W = 48;
  localparam int OUT_W = 32;
  localparam int LATENCY = 3;

`include "unit_driver.svh"

  fp_mul16x32 #(.TAG_W(8)) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .a         (operands[47:32]),
    .b         (operands[31:0]),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .result    (result)
  );

endmodule
