`ifndef CONTROL_MUTANT
`define CONTROL_MUTANT tile_ctrl
`endif
`ifndef OUTPUT_MUTANT
`define OUTPUT_MUTANT stream_out
`endif
`ifndef INPUT_MUTANT
`define INPUT_MUTANT stream_in
`endif

module core_unit #(
  parameter bit MUTANT = 1'b0,
  parameter int LANES = 2,
  parameter int TAG_W = 10
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         send_reset_n,
  input  logic [63:0]  plane_in_tdata,
  input  logic         plane_in_tvalid,
  input  logic         plane_in_tlast,
  input  logic         iw_gnt,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         plane_out_tready,
  input  logic         wb_req,
  input  logic [3:0]   wb_slot,
  input  logic [7:0]   wb_address,
  input  logic         wb_velocity_last,
  input  logic [127:0] sr_rdata
);

  `include "control_nets.svh"
  logic                         stream_error;
  logic                         beat_waiting;
  logic                         in_take;
  logic [4:0]                   in_groups_done;
  logic                         in_plane_done;
  logic                         sw_req;
  logic [3:0]                   sw_slot;
  logic [7:0]                   sw_addr;
  logic [127:0]                 sw_data;
  logic                         iw_req;
  logic [7:0]                   iw_addr;
  logic [47:0]                  iw_data;
  logic                         plane_in_tready;
  logic                         out_idle;
  logic                         pass_done;
  logic                         so_take;
  logic                         so_read_done;
  logic                         sr_req;
  logic [3:0]                   sr_slot;
  logic [7:0]                   sr_addr;
  logic [63:0]                  plane_out_tdata;
  logic                         plane_out_tvalid;
  logic                         plane_out_tlast;

  logic control_clk;
  logic stream_in_clk;
  logic stream_out_clk;

  clock_gate u_control_gate (
    .clk     (clk),
    .en      (freeze_control | rst),
    .test_en (1'b0),
    .gclk    (control_clk)
  );

  clock_gate u_stream_in_gate (
    .clk     (clk),
    .en      (freeze_stream_in | rst),
    .test_en (1'b0),
    .gclk    (stream_in_clk)
  );

  clock_gate u_stream_out_gate (
    .clk     (clk),
    .en      (freeze_stream_out | rst),
    .test_en (1'b0),
    .gclk    (stream_out_clk)
  );

  if (MUTANT) begin : g_unit
    `CONTROL_MUTANT #(.LANES(LANES), .TAG_W(TAG_W)) u_ctrl (.*, .clk_free(clk), .clk(control_clk));
    `INPUT_MUTANT u_stream_in (.*, .clk_free(clk), .clk(stream_in_clk));
    `OUTPUT_MUTANT #(.SR_LATENCY(3)) u_stream_out (.*, .clk_free(clk), .clk(stream_out_clk));
  end else begin : g_unit
    tile_ctrl #(.LANES(LANES), .TAG_W(TAG_W)) u_ctrl (.*, .clk_free(clk), .clk(control_clk));
    stream_in u_stream_in (.*, .clk_free(clk), .clk(stream_in_clk));
    stream_out #(.SR_LATENCY(3)) u_stream_out (.*, .clk_free(clk), .clk(stream_out_clk));
  end

endmodule
