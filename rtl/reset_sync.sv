module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // assertion and release both pass two flops, so the raw reset reaches only the first stage
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  // scan tests drive the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : stage2_n;

endmodule
