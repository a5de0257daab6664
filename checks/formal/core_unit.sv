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

  logic                         cfg_ack;
  logic [31:0]                  cfg_rdata;
  logic                         run_next;
  logic [2:0]                   freeze_bank;
  logic                         freeze_align;
  logic [LANES-1:0]             freeze_lane;
  logic                         freeze_update;
  logic                         freeze_table;
  logic                         freeze_control;
  logic                         freeze_stream_in;
  logic                         freeze_stream_out;
  logic [4:0]                   groups;
  logic [15:0]                  nz;
  logic [1:0]                   start_count;
  logic [191:0]                 coef;
  logic                         mat_we;
  logic [5:0]                   mat_addr;
  logic [191:0]                 mat_wdata;
  logic                         in_grant;
  logic [3:0]                   in_slot;
  logic [7:0]                   in_index_base;
  logic                         sw_gnt;
  logic                         sr_gnt;
  logic                         sr_rvalid;
  logic [2:0]                   sr_bank;
  logic                         so_req;
  logic [3:0]                   so_slot;
  logic                         so_last;
  logic                         wb_gnt;
  logic [7:0][1:0]              bank_ce;
  logic [7:0][1:0]              bank_we;
  logic [7:0][1:0][7:0]         bank_address;
  logic [7:0]                   bank_write_stream;
  logic [7:0]                   bank_read_macro;
  logic [7:0]                   bank_read_zero;
  logic [2:0]                   velocity_bank;
  logic                         velocity_select;
  logic                         velocity_load;
  logic                         velocity_buffer;
  logic [2:0]                   velocity_word;
  logic [2:0]                   stress_bank;
  logic                         stress_select;
  logic                         stress_load;
  logic                         stress_buffer;
  logic [2:0]                   stress_word;
  logic                         depth_load;
  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0][1:0]        lane_axis;
  logic [LANES-1:0][TAG_W-1:0]  lane_tag;
  logic [LANES-1:0][2:0]        lane_cell;
  logic [LANES-1:0][3:0]        lane_offset;
  logic [LANES-1:0][2:0]        lane_rotate;
  logic [LANES-1:0][2:0]        lane_kind;
  logic [LANES-1:0]             lane_stress;
  logic                         velocity_old_load;
  logic                         stress_old_load;
  logic [3:0]                   stress_old_field;
  logic                         material_start;
  logic [7:0]                   velocity_index_address;
  logic [7:0]                   stress_index_address;
  logic [3:0]                   velocity_valid;
  logic [3:0][3:0]              velocity_slot;
  logic [3:0][4:0]              velocity_group;
  logic [3:0]                   stress_valid;
  logic [3:0][3:0]              stress_slot;
  logic [3:0][4:0]              stress_group;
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
