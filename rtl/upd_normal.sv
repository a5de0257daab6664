// normal stress update s + ((ca * e1 + cb * e2) + cc * e3), LATENCY 13
module upd_normal #(
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [31:0]      e1,
  input  logic [31:0]      e2,
  input  logic [31:0]      e3,
  input  logic [15:0]      ca,
  input  logic [15:0]      cb,
  input  logic [15:0]      cc,
  input  logic [15:0]      s,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [15:0]      result
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 13;
  /* verilator lint_on UNUSEDPARAM */

  // Operands that are needed later travel in the tags of the units. The
  // second and third products carry a dummy tag, which synthesis removes, and
  // their valids serve only as load enables.

  // stiffness products
  logic [31:0]          product_1;
  logic [31:0]          product_2;
  logic [31:0]          product_3;
  logic                 product_valid;
  logic [TAG_W+15:0]    product_tag;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:2]           product_spare_valid;
  logic [3:2]           product_spare_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  fp_mul16x32 #(.TAG_W(TAG_W + 16), .LOAD_ON_VALID(1'b1)) u_mul_1 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_tag    ({s, in_tag}),
    .a         (ca),
    .b         (e1),
    .out_valid (product_valid),
    .out_tag   (product_tag),
    .result    (product_1)
  );

  fp_mul16x32 #(.TAG_W(1), .LOAD_ON_VALID(1'b1)) u_mul_2 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_tag    (1'b0),
    .a         (cb),
    .b         (e2),
    .out_valid (product_spare_valid[2]),
    .out_tag   (product_spare_tag[2]),
    .result    (product_2)
  );

  fp_mul16x32 #(.TAG_W(1), .LOAD_ON_VALID(1'b1)) u_mul_3 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_tag    (1'b0),
    .a         (cc),
    .b         (e3),
    .out_valid (product_spare_valid[3]),
    .out_tag   (product_spare_tag[3]),
    .result    (product_3)
  );

  // ca * e1 + cb * e2, the third product waits in the tag
  logic [31:0]          sum_12;
  logic                 sum_12_valid;
  logic [TAG_W+47:0]    sum_12_tag;

  fp_add32 #(.TAG_W(TAG_W + 48), .LOAD_ON_VALID(1'b1)) u_add_12 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (product_valid),
    .in_tag    ({product_3, product_tag}),
    .a         (product_1),
    .b         (product_2),
    .out_valid (sum_12_valid),
    .out_tag   (sum_12_tag),
    .result    (sum_12)
  );

  // (ca * e1 + cb * e2) + cc * e3, the old stress widened on its way
  logic [31:0]          s_wide;
  logic [31:0]          strain;
  logic                 strain_valid;
  logic [TAG_W+31:0]    strain_tag;

  fp_widen16 u_widen_s (
    .a      (sum_12_tag[TAG_W+15:TAG_W]),
    .result (s_wide)
  );

  fp_add32 #(.TAG_W(TAG_W + 32), .LOAD_ON_VALID(1'b1)) u_add_123 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (sum_12_valid),
    .in_tag    ({s_wide, sum_12_tag[TAG_W-1:0]}),
    .a         (sum_12),
    .b         (sum_12_tag[TAG_W+47:TAG_W+16]),
    .out_valid (strain_valid),
    .out_tag   (strain_tag),
    .result    (strain)
  );

  // leapfrog add
  logic [31:0]          next;
  logic                 next_valid;
  logic [TAG_W-1:0]     next_tag;

  fp_add32 #(.TAG_W(TAG_W), .LOAD_ON_VALID(1'b1)) u_add_s (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (strain_valid),
    .in_tag    (strain_tag[TAG_W-1:0]),
    .a         (strain_tag[TAG_W+31:TAG_W]),
    .b         (strain),
    .out_valid (next_valid),
    .out_tag   (next_tag),
    .result    (next)
  );

  // round to binary16
  fp_round16 #(.TAG_W(TAG_W), .LOAD_ON_VALID(1'b1)) u_round (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (next_valid),
    .in_tag    (next_tag),
    .a         (next),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .result    (result)
  );

endmodule
