// velocity update v + b * ((dx + dy) + dz), LATENCY 13
module upd_velocity #(
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [31:0]      dx,
  input  logic [31:0]      dy,
  input  logic [31:0]      dz,
  input  logic [15:0]      b,
  input  logic [15:0]      v,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [15:0]      result
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 13;
  /* verilator lint_on UNUSEDPARAM */

  // Operands that are needed later travel in the tags of the units.

  // dx + dy
  logic [31:0]          sum_xy;
  logic                 sum_xy_valid;
  logic [TAG_W+63:0]    sum_xy_tag;

  fp_add32 #(.TAG_W(TAG_W + 64), .LOAD_ON_VALID(1'b1)) u_add_xy (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_tag    ({dz, b, v, in_tag}),
    .a         (dx),
    .b         (dy),
    .out_valid (sum_xy_valid),
    .out_tag   (sum_xy_tag),
    .result    (sum_xy)
  );

  // (dx + dy) + dz
  logic [31:0]          sum_xyz;
  logic                 sum_xyz_valid;
  logic [TAG_W+31:0]    sum_xyz_tag;

  fp_add32 #(.TAG_W(TAG_W + 32), .LOAD_ON_VALID(1'b1)) u_add_xyz (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (sum_xy_valid),
    .in_tag    (sum_xy_tag[TAG_W+31:0]),
    .a         (sum_xy),
    .b         (sum_xy_tag[TAG_W+63:TAG_W+32]),
    .out_valid (sum_xyz_valid),
    .out_tag   (sum_xyz_tag),
    .result    (sum_xyz)
  );

  // buoyancy product, the old velocity widened on its way
  logic [31:0]          v_wide;
  logic [31:0]          scaled;
  logic                 scaled_valid;
  logic [TAG_W+31:0]    scaled_tag;

  fp_widen16 u_widen_v (
    .a      (sum_xyz_tag[TAG_W+15:TAG_W]),
    .result (v_wide)
  );

  fp_mul16x32 #(.TAG_W(TAG_W + 32), .LOAD_ON_VALID(1'b1)) u_mul_b (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (sum_xyz_valid),
    .in_tag    ({v_wide, sum_xyz_tag[TAG_W-1:0]}),
    .a         (sum_xyz_tag[TAG_W+31:TAG_W+16]),
    .b         (sum_xyz),
    .out_valid (scaled_valid),
    .out_tag   (scaled_tag),
    .result    (scaled)
  );

  // leapfrog add
  logic [31:0]          next;
  logic                 next_valid;
  logic [TAG_W-1:0]     next_tag;

  fp_add32 #(.TAG_W(TAG_W), .LOAD_ON_VALID(1'b1)) u_add_v (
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
