// shear stress update s + c * (dp + dq), LATENCY 10
module upd_shear #(
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [31:0]      dp,
  input  logic [31:0]      dq,
  input  logic [15:0]      c,
  input  logic [15:0]      s,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [15:0]      result
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 10;
  /* verilator lint_on UNUSEDPARAM */

  // Operands that are needed later travel in the tags of the units.

  // dp + dq
  logic [31:0]          sum_pq;
  logic                 sum_pq_valid;
  logic [TAG_W+31:0]    sum_pq_tag;

  fp_add32 #(.TAG_W(TAG_W + 32), .LOAD_ON_VALID(1'b1)) u_add_pq (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_tag    ({c, s, in_tag}),
    .a         (dp),
    .b         (dq),
    .out_valid (sum_pq_valid),
    .out_tag   (sum_pq_tag),
    .result    (sum_pq)
  );

  // stiffness product, the old stress widened on its way
  logic [31:0]          s_wide;
  logic [31:0]          scaled;
  logic                 scaled_valid;
  logic [TAG_W+31:0]    scaled_tag;

  fp_widen16 u_widen_s (
    .a      (sum_pq_tag[TAG_W+15:TAG_W]),
    .result (s_wide)
  );

  fp_mul16x32 #(.TAG_W(TAG_W + 32), .LOAD_ON_VALID(1'b1)) u_mul_c (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (sum_pq_valid),
    .in_tag    ({s_wide, sum_pq_tag[TAG_W-1:0]}),
    .a         (sum_pq_tag[TAG_W+31:TAG_W+16]),
    .b         (sum_pq),
    .out_valid (scaled_valid),
    .out_tag   (scaled_tag),
    .result    (scaled)
  );

  // leapfrog add
  logic [31:0]          next;
  logic                 next_valid;
  logic [TAG_W-1:0]     next_tag;

  fp_add32 #(.TAG_W(TAG_W), .LOAD_ON_VALID(1'b1)) u_add_s (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (scaled_valid),
    .in_tag    (scaled_tag[TAG_W-1:0]),
    .a         (scaled_tag[TAG_W+31:TAG_W]),
    .b         (scaled),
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
