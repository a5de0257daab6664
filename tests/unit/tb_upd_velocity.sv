module tb_upd_velocity;

  localparam string NAME = "upd_velocity";
  localparam int IN_W = 128;
  localparam int OUT_W = 16;
  localparam int LATENCY = 13;

`include "unit_driver.svh"

  upd_velocity #(.TAG_W(8)) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .dx        (operands[127:96]),
    .dy        (operands[95:64]),
    .dz        (operands[63:32]),
    .b         (operands[31:16]),
    .v         (operands[15:0]),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .result    (result)
  );

endmodule
