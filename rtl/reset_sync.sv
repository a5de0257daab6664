module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic copy_out_n
);

  logic stage1_n;
  logic stage2_n;
  logic copy_stage1_n;
  logic copy_n;
  logic functional;

  // assertion and release both pass two flops, so the raw reset reaches only the first stage
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  // A second two-flop chain for a load far from the reset tree. A first stage feeds only its own second
  // stage, so the copy takes the raw reset through a first stage of its own. The two chains can resolve a
  // reset edge one clock apart, which its load tolerates.
  always_ff @(posedge clk) begin
    copy_stage1_n <= rst_in_n;
    copy_n <= copy_stage1_n;
  end

  // scan tests drive the reset straight from the pin. The bypass is built from kit cells because a
  // synthesized mux adds a consensus term that keeps an arc from the raw reset into every reset.
  INVx1_ASAP7_75t_R u_functional (
    .A(test_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(functional),
    .B2(stage2_n),
    .Y(rst_out_n)
  );

  AO22x1_ASAP7_75t_R u_copy_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(functional),
    .B2(copy_n),
    .Y(copy_out_n)
  );

endmodule
