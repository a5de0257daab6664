module tb_upd_normal;

  localparam string NAME = "upd_normal";
  localparam int IN_W = 160;
  localparam int OUT_W = 16;
  localparam int LATENCY = 13;

`include "unit_driver.svh"

  upd_normal #(.TAG_W(8)) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .e1        (operands[159:128]),
    .e2        (operands[127:96]),
    .e3        (operands[95:64]),
    .ca        (operands[63:48]),
    .cb        (operands[47:32]),
    .cc        (operands[31:16]),
    .s         (operands[15:0]),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .result    (result)
  );

endmodule
