module ewt_tile #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] plane_in_tdata,
  input  logic        plane_in_tvalid,
  output logic        plane_in_tready,
  input  logic        plane_in_tlast,
  output logic [63:0] plane_out_tdata,
  output logic        plane_out_tvalid,
  input  logic        plane_out_tready,
  output logic        plane_out_tlast,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int TAG_W = 10;
  localparam int NORTH_FIRST = 5;

  // resets
  logic rst_sync_n;
  logic rst_copy_n;
  logic reg_rst_sync_n;
  logic rst;
  logic reg_rst;

  reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_sync_n),
    .copy_out_n (rst_copy_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (reg_rst_sync_n),
    .copy_out_n ()
  );

  assign rst = !rst_sync_n;
  assign reg_rst = !reg_rst_sync_n;

  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] unused_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // register port
  logic        cfg_req;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst   (reg_rst),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .clk       (clk),
    .rst       (rst),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  // control
  logic                         run_next;
  logic                         out_idle;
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
  logic                         pass_done;
  logic                         stream_error;
  logic                         beat_waiting;
  logic                         in_grant;
  logic [3:0]                   in_slot;
  logic [7:0]                   in_index_base;
  logic                         in_take;
  logic [4:0]                   in_groups_done;
  logic                         in_plane_done;
  logic                         sw_req;
  logic [3:0]                   sw_slot;
  logic [7:0]                   sw_addr;
  logic [127:0]                 sw_data;
  logic                         sw_gnt;
  logic                         sr_req;
  logic [3:0]                   sr_slot;
  logic [7:0]                   sr_addr;
  logic                         sr_gnt;
  logic                         sr_rvalid;
  logic [2:0]                   sr_bank;
  logic                         so_req;
  logic [3:0]                   so_slot;
  logic                         so_last;
  logic                         so_take;
  logic                         so_read_done;
  logic                         iw_req;
  logic [7:0]                   iw_addr;
  logic [47:0]                  iw_data;
  logic                         iw_gnt;
  logic                         wb_req;
  logic [3:0]                   wb_slot;
  logic [7:0]                   wb_address;
  logic [127:0]                 wb_data;
  logic                         wb_velocity_last;
  logic                         wb_gnt;
  logic [7:0][1:0]              bank_ce;
  logic [7:0][1:0]              bank_we;
  logic [7:0][1:0][7:0]         bank_address;
  logic [7:0]                   bank_write_stream;
  logic [7:0]                   bank_read_macro;
  logic [7:0]                   bank_read_zero;
  logic [7:0][127:0]            capture;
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
  logic [127:0]                 velocity_bus;
  logic [127:0]                 stress_bus;
  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0][1:0]        lane_axis;
  logic [LANES-1:0][TAG_W-1:0]  lane_tag;
  logic [LANES-1:0][2:0]        lane_cell;
  logic [LANES-1:0][3:0]        lane_offset;
  logic [LANES-1:0][2:0]        lane_rotate;
  logic [LANES-1:0][2:0]        lane_kind;
  logic [LANES-1:0]             lane_stress;
  logic [LANES-1:0]             tap_valid;
  logic [LANES-1:0][TAG_W-1:0]  tap_tag;
  logic [LANES-1:0][7:0][15:0]  taps;
  logic [LANES-1:0][3:0][15:0]  tap_coef;
  logic [LANES-1:0]             result_valid;
  logic [LANES-1:0][TAG_W-1:0]  result_tag;
  logic [LANES-1:0][31:0]       result_value;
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

  // gated clocks, one per region, all opened by a reset
  logic [2:0]       bank_clk;
  logic             align_clk;
  logic [LANES-1:0] lane_clk;
  logic             update_clk;
  logic             table_clk;
  logic             control_clk;
  logic             stream_in_clk;
  logic             stream_out_clk;

  // bank clocks: banks 0-1 and 2-4 of the south row, 5-7 of the north row
  for (genvar group = 0; group < 3; group++) begin : g_bank_gate
    clock_gate u_gate (
      .clk     (clk),
      .en      (freeze_bank[group] | rst),
      .test_en (scan_en),
      .gclk    (bank_clk[group])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    clock_gate u_gate (
      .clk     (clk),
      .en      (freeze_lane[lane] | rst),
      .test_en (scan_en),
      .gclk    (lane_clk[lane])
    );
  end

  clock_gate u_align_gate (
    .clk     (clk),
    .en      (freeze_align | rst),
    .test_en (scan_en),
    .gclk    (align_clk)
  );

  clock_gate u_update_gate (
    .clk     (clk),
    .en      (freeze_update | rst),
    .test_en (scan_en),
    .gclk    (update_clk)
  );

  clock_gate u_table_gate (
    .clk     (clk),
    .en      (freeze_table | rst),
    .test_en (scan_en),
    .gclk    (table_clk)
  );

  clock_gate u_control_gate (
    .clk     (clk),
    .en      (freeze_control | rst),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  clock_gate u_stream_in_gate (
    .clk     (clk),
    .en      (freeze_stream_in | rst),
    .test_en (scan_en),
    .gclk    (stream_in_clk)
  );

  clock_gate u_stream_out_gate (
    .clk     (clk),
    .en      (freeze_stream_out | rst),
    .test_en (scan_en),
    .gclk    (stream_out_clk)
  );

  tile_ctrl #(.LANES(LANES), .TAG_W(TAG_W)) u_ctrl (
    .clk_free               (clk),
    .clk                    (control_clk),
    .rst                    (rst),
    .cfg_req                (cfg_req),
    .cfg_we                 (cfg_we),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_ack                (cfg_ack),
    .cfg_rdata              (cfg_rdata),
    .plane_out_tready       (plane_out_tready),
    .out_idle               (out_idle),
    .run_next               (run_next),
    .freeze_bank            (freeze_bank),
    .freeze_align           (freeze_align),
    .freeze_lane            (freeze_lane),
    .freeze_update          (freeze_update),
    .freeze_table           (freeze_table),
    .freeze_control         (freeze_control),
    .freeze_stream_in       (freeze_stream_in),
    .freeze_stream_out      (freeze_stream_out),
    .groups                 (groups),
    .nz                     (nz),
    .start_count            (start_count),
    .coef                   (coef),
    .mat_we                 (mat_we),
    .mat_addr               (mat_addr),
    .mat_wdata              (mat_wdata),
    .pass_done              (pass_done),
    .stream_error           (stream_error),
    .beat_waiting           (beat_waiting),
    .in_grant               (in_grant),
    .in_slot                (in_slot),
    .in_index_base          (in_index_base),
    .in_take                (in_take),
    .in_groups_done         (in_groups_done),
    .in_plane_done          (in_plane_done),
    .sw_req                 (sw_req),
    .sw_slot                (sw_slot),
    .sw_addr                (sw_addr),
    .sw_gnt                 (sw_gnt),
    .sr_req                 (sr_req),
    .sr_slot                (sr_slot),
    .sr_addr                (sr_addr),
    .sr_gnt                 (sr_gnt),
    .sr_rvalid              (sr_rvalid),
    .sr_bank                (sr_bank),
    .so_req                 (so_req),
    .so_slot                (so_slot),
    .so_last                (so_last),
    .so_take                (so_take),
    .so_read_done           (so_read_done),
    .wb_req                 (wb_req),
    .wb_slot                (wb_slot),
    .wb_address             (wb_address),
    .wb_velocity_last       (wb_velocity_last),
    .wb_gnt                 (wb_gnt),
    .bank_ce                (bank_ce),
    .bank_we                (bank_we),
    .bank_address           (bank_address),
    .bank_write_stream      (bank_write_stream),
    .bank_read_macro        (bank_read_macro),
    .bank_read_zero         (bank_read_zero),
    .velocity_bank          (velocity_bank),
    .velocity_select        (velocity_select),
    .velocity_load          (velocity_load),
    .velocity_buffer        (velocity_buffer),
    .velocity_word          (velocity_word),
    .stress_bank            (stress_bank),
    .stress_select          (stress_select),
    .stress_load            (stress_load),
    .stress_buffer          (stress_buffer),
    .stress_word            (stress_word),
    .depth_load             (depth_load),
    .lane_valid             (lane_valid),
    .lane_axis              (lane_axis),
    .lane_tag               (lane_tag),
    .lane_cell              (lane_cell),
    .lane_offset            (lane_offset),
    .lane_rotate            (lane_rotate),
    .lane_kind              (lane_kind),
    .lane_stress            (lane_stress),
    .velocity_old_load      (velocity_old_load),
    .stress_old_load        (stress_old_load),
    .stress_old_field       (stress_old_field),
    .material_start         (material_start),
    .velocity_index_address (velocity_index_address),
    .stress_index_address   (stress_index_address),
    .velocity_valid         (velocity_valid),
    .velocity_slot          (velocity_slot),
    .velocity_group         (velocity_group),
    .stress_valid           (stress_valid),
    .stress_slot            (stress_slot),
    .stress_group           (stress_group)
  );

  // streams
  stream_in u_stream_in (
    .clk             (stream_in_clk),
    .clk_free        (clk),
    .rst             (rst),
    .run_next        (run_next),
    .plane_in_tdata  (plane_in_tdata),
    .plane_in_tvalid (plane_in_tvalid),
    .plane_in_tlast  (plane_in_tlast),
    .plane_in_tready (plane_in_tready),
    .groups          (groups),
    .nz              (nz),
    .start_count     (start_count),
    .beat_waiting    (beat_waiting),
    .in_grant        (in_grant),
    .in_slot         (in_slot),
    .in_index_base   (in_index_base),
    .in_take         (in_take),
    .in_groups_done  (in_groups_done),
    .in_plane_done   (in_plane_done),
    .sw_req          (sw_req),
    .sw_slot         (sw_slot),
    .sw_addr         (sw_addr),
    .sw_data         (sw_data),
    .sw_gnt          (sw_gnt),
    .iw_req          (iw_req),
    .iw_addr         (iw_addr),
    .iw_data         (iw_data),
    .iw_gnt          (iw_gnt),
    .stream_error    (stream_error)
  );

  stream_out #(.SR_LATENCY(3)) u_stream_out (
    .clk              (stream_out_clk),
    .clk_free         (clk),
    .rst              (rst),
    .send_reset_n     (rst_copy_n),
    .groups           (groups),
    .so_req           (so_req),
    .so_slot          (so_slot),
    .so_last          (so_last),
    .so_take          (so_take),
    .so_read_done     (so_read_done),
    .sr_req           (sr_req),
    .sr_slot          (sr_slot),
    .sr_addr          (sr_addr),
    .sr_gnt           (sr_gnt),
    .sr_rvalid        (sr_rvalid),
    .sr_rdata         (capture[sr_bank]),
    .plane_out_tdata  (plane_out_tdata),
    .plane_out_tvalid (plane_out_tvalid),
    .plane_out_tready (plane_out_tready),
    .plane_out_tlast  (plane_out_tlast),
    .out_idle         (out_idle),
    .pass_done        (pass_done)
  );

  // write data copies by each bank row
  logic [1:0][127:0] core_copy;
  logic [1:0][127:0] stream_copy;
  logic [1:0]        core_write;
  logic [1:0]        stream_write;

  assign core_write[1] = wb_gnt & (wb_slot[2:0] >= 3'(NORTH_FIRST));
  assign core_write[0] = wb_gnt & (wb_slot[2:0] < 3'(NORTH_FIRST));
  assign stream_write[1] = sw_gnt & (sw_slot[2:0] >= 3'(NORTH_FIRST));
  assign stream_write[0] = sw_gnt & (sw_slot[2:0] < 3'(NORTH_FIRST));

  for (genvar row = 0; row < 2; row++) begin : g_row
    write_row u_row (
      .clk          (bank_clk[row + 1]),
      .core_write   (core_write[row]),
      .stream_write (stream_write[row]),
      .core_data    (wb_data),
      .stream_data  (sw_data),
      .core_copy    (core_copy[row]),
      .stream_copy  (stream_copy[row])
    );
  end

  // window banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam int ROW = (bank >= NORTH_FIRST) ? 1 : 0;
    localparam int GROUP = (bank >= NORTH_FIRST) ? 2 : ((bank >= 2) ? 1 : 0);

    window_bank u_bank (
      .clk          (bank_clk[GROUP]),
      .rst          (rst),
      .scan_en      (scan_en),
      .ce           (bank_ce[bank]),
      .we           (bank_we[bank]),
      .address      (bank_address[bank]),
      .write_stream (bank_write_stream[bank]),
      .core_data    (core_copy[ROW]),
      .stream_data  (stream_copy[ROW]),
      .read_macro   (bank_read_macro[bank]),
      .read_zero    (bank_read_zero[bank]),
      .capture      (capture[bank])
    );
  end

  // alignment network and lanes
  align_net #(.LANES(LANES), .TAG_W(TAG_W)) u_align (
    .clk             (align_clk),
    .rst             (rst),
    .capture         (capture),
    .velocity_bank   (velocity_bank),
    .velocity_select (velocity_select),
    .velocity_load   (velocity_load),
    .velocity_buffer (velocity_buffer),
    .velocity_word   (velocity_word),
    .stress_bank     (stress_bank),
    .stress_select   (stress_select),
    .stress_load     (stress_load),
    .stress_buffer   (stress_buffer),
    .stress_word     (stress_word),
    .depth_load      (depth_load),
    .velocity_bus    (velocity_bus),
    .stress_bus      (stress_bus),
    .lane_valid      (lane_valid),
    .lane_axis       (lane_axis),
    .lane_tag        (lane_tag),
    .lane_cell       (lane_cell),
    .lane_offset     (lane_offset),
    .lane_rotate     (lane_rotate),
    .lane_kind       (lane_kind),
    .lane_stress     (lane_stress),
    .coefficients    (coef),
    .tap_valid       (tap_valid),
    .tap_tag         (tap_tag),
    .taps            (taps),
    .tap_coef        (tap_coef)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    deriv_lane #(.TAG_W(TAG_W)) u_lane (
      .clk        (lane_clk[lane]),
      .rst        (rst),
      .in_valid   (tap_valid[lane]),
      .in_tag     (tap_tag[lane]),
      .taps       (taps[lane]),
      .coef       (tap_coef[lane]),
      .out_valid  (result_valid[lane]),
      .out_tag    (result_tag[lane]),
      .derivative (result_value[lane])
    );
  end

  // stiffness and update
  update_unit #(.LANES(LANES), .TAG_W(TAG_W)) u_update (
    .clk                    (update_clk),
    .table_clk              (table_clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .result_valid           (result_valid),
    .result_tag             (result_tag),
    .result_value           (result_value),
    .velocity_bus           (velocity_bus),
    .stress_bus             (stress_bus),
    .velocity_old_load      (velocity_old_load),
    .stress_old_load        (stress_old_load),
    .stress_old_field       (stress_old_field),
    .material_start         (material_start),
    .velocity_index_address (velocity_index_address),
    .stress_index_address   (stress_index_address),
    .mat_we                 (mat_we),
    .mat_addr               (mat_addr),
    .mat_wdata              (mat_wdata),
    .iw_req                 (iw_req),
    .iw_addr                (iw_addr),
    .iw_data                (iw_data),
    .iw_gnt                 (iw_gnt),
    .velocity_valid         (velocity_valid),
    .velocity_slot          (velocity_slot),
    .velocity_group         (velocity_group),
    .stress_valid           (stress_valid),
    .stress_slot            (stress_slot),
    .stress_group           (stress_group),
    .wb_req                 (wb_req),
    .wb_slot                (wb_slot),
    .wb_address             (wb_address),
    .wb_data                (wb_data),
    .wb_velocity_last       (wb_velocity_last),
    .wb_gnt                 (wb_gnt)
  );

endmodule
