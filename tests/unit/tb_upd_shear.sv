module tb_upd_shear;

  localparam string NAME = "upd_shear";
  localparam int IN_W = 96;
  localparam int OUT_W = 16;
  localparam int LATENCY = 10;

`include "unit_driver.svh"

  upd_shear #(.TAG_W(8)) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .dp        (operands[95:64]),
    .dq        (operands[63:32]),
    .c         (operands[31:16]),
    .s         (operands[15:0]),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .result    (result)
  );

endmodule
