module tb_fp_round16;

  localparam string NAME = "fp_round16";
  localparam int IN_W = 32;
  localparam int OUT_W = 16;
  localparam int LATENCY = 1;

`include "unit_driver.svh"

  fp_round16 #(.TAG_W(8)) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .a         (operands),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .result    (result)
  );

endmodule
