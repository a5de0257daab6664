module tb_fp_mul16;

  localparam string NAME = "fp_mul16";
  localparam int IN_W = 32;
  localparam int OUT_W = 32;
  localparam int LATENCY = 2;

`include "unit_driver.svh"

  fp_mul16 #(.TAG_W(8)) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .a         (operands[31:16]),
    .b         (operands[15:0]),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .result    (result)
  );

endmodule
