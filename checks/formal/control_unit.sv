`ifndef CONTROL_MUTANT
`define CONTROL_MUTANT tile_ctrl
`endif

module control_unit #(
  parameter bit MUTANT = 1'b0,
  parameter int LANES = 2,
  parameter int TAG_W = 10
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        plane_out_tready,
  input  logic        out_idle,
  input  logic        pass_done,
  input  logic        stream_error,
  input  logic        beat_waiting,
  input  logic        in_take,
  input  logic [4:0]  in_groups_done,
  input  logic        in_plane_done,
  input  logic        sw_req,
  input  logic [3:0]  sw_slot,
  input  logic [7:0]  sw_addr,
  input  logic        sr_req,
  input  logic [3:0]  sr_slot,
  input  logic [7:0]  sr_addr,
  input  logic        so_take,
  input  logic        so_read_done,
  input  logic        wb_req,
  input  logic [3:0]  wb_slot,
  input  logic [7:0]  wb_address,
  input  logic        wb_velocity_last
);

  `include "control_nets.svh"

  logic control_clk;

  clock_gate u_control_gate (
    .clk     (clk),
    .en      (freeze_control | rst),
    .test_en (1'b0),
    .gclk    (control_clk)
  );

  if (MUTANT) begin : g_unit
    `CONTROL_MUTANT #(.LANES(LANES), .TAG_W(TAG_W)) u_ctrl (.*, .clk_free(clk), .clk(control_clk));
  end else begin : g_unit
    tile_ctrl #(.LANES(LANES), .TAG_W(TAG_W)) u_ctrl (.*, .clk_free(clk), .clk(control_clk));
  end

endmodule
