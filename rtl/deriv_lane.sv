// eighth-order axis derivative, binary16 taps to binary32, LATENCY 12
module deriv_lane #(
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [7:0][15:0] taps,
  input  logic [3:0][15:0] coef,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [31:0]      derivative
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 12;
  /* verilator lint_on UNUSEDPARAM */

  // Only the first unit of each level carries valid and tag. The others get
  // a one-bit dummy tag, and their unread valid and tag registers are
  // removed by synthesis.

  // Every multiplier registers its own copy of its tap and coefficient, so the
  // broadcast wire from the alignment network has a whole cycle to itself.

  // signed products, the minus taps take the negated coefficient
  logic [7:0][31:0] product;
  logic             product_valid;
  logic [TAG_W-1:0] product_tag;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:1]       product_spare_valid;
  logic [7:1]       product_spare_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  fp_mul16 #(.TAG_W(TAG_W), .OPERAND_STAGE(1'b1)) u_mul_0 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .a         (coef[0]),
    .b         (taps[0]),
    .out_valid (product_valid),
    .out_tag   (product_tag),
    .result    (product[0])
  );

  for (genvar k = 1; k < 8; k++) begin : g_mul
    logic [15:0] scale;

    assign scale = k[0] ? {~coef[k/2][15], coef[k/2][14:0]} : coef[k/2];

    fp_mul16 #(.TAG_W(1), .OPERAND_STAGE(1'b1)) u_mul (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (in_valid),
      .in_tag    (1'b0),
      .a         (scale),
      .b         (taps[k]),
      .out_valid (product_spare_valid[k]),
      .out_tag   (product_spare_tag[k]),
      .result    (product[k])
    );
  end

  // first level: (p0 + p1), (p2 + p3), (p4 + p5), (p6 + p7)
  logic [3:0][31:0] pair;
  logic             pair_valid;
  logic [TAG_W-1:0] pair_tag;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:1]       pair_spare_valid;
  logic [3:1]       pair_spare_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  fp_add32 #(.TAG_W(TAG_W)) u_pair_0 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (product_valid),
    .in_tag    (product_tag),
    .a         (product[0]),
    .b         (product[1]),
    .out_valid (pair_valid),
    .out_tag   (pair_tag),
    .result    (pair[0])
  );

  for (genvar j = 1; j < 4; j++) begin : g_pair
    fp_add32 #(.TAG_W(1)) u_pair (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (product_valid),
      .in_tag    (1'b0),
      .a         (product[2*j]),
      .b         (product[2*j+1]),
      .out_valid (pair_spare_valid[j]),
      .out_tag   (pair_spare_tag[j]),
      .result    (pair[j])
    );
  end

  // second level: ((p0 + p1) + (p2 + p3)), ((p4 + p5) + (p6 + p7))
  logic [1:0][31:0] quad;
  logic             quad_valid;
  logic [TAG_W-1:0] quad_tag;

  /* verilator lint_off UNUSEDSIGNAL */
  logic             quad_spare_valid;
  logic             quad_spare_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  fp_add32 #(.TAG_W(TAG_W)) u_quad_0 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (pair_valid),
    .in_tag    (pair_tag),
    .a         (pair[0]),
    .b         (pair[1]),
    .out_valid (quad_valid),
    .out_tag   (quad_tag),
    .result    (quad[0])
  );

  fp_add32 #(.TAG_W(1)) u_quad_1 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (pair_valid),
    .in_tag    (1'b0),
    .a         (pair[2]),
    .b         (pair[3]),
    .out_valid (quad_spare_valid),
    .out_tag   (quad_spare_tag),
    .result    (quad[1])
  );

  // last level
  fp_add32 #(.TAG_W(TAG_W)) u_total (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (quad_valid),
    .in_tag    (quad_tag),
    .a         (quad[0]),
    .b         (quad[1]),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .result    (derivative)
  );

endmodule
