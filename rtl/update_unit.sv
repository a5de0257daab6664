module update_unit #(
  parameter int LANES = 2,
  parameter int TAG_W = 10
) (
  input  logic                         clk,
  input  logic                         table_clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [LANES-1:0]             result_valid,
  input  logic [LANES-1:0][TAG_W-1:0]  result_tag,
  input  logic [LANES-1:0][31:0]       result_value,
  input  logic [127:0]                 velocity_bus,
  input  logic [127:0]                 stress_bus,
  input  logic                         velocity_old_load,
  input  logic                         stress_old_load,
  input  logic [3:0]                   stress_old_field,
  input  logic                         material_start,
  input  logic [7:0]                   velocity_index_address,
  input  logic [7:0]                   stress_index_address,
  input  logic                         mat_we,
  input  logic [5:0]                   mat_addr,
  input  logic [191:0]                 mat_wdata,
  input  logic                         iw_req,
  input  logic [7:0]                   iw_addr,
  input  logic [47:0]                  iw_data,
  output logic                         iw_gnt,
  input  logic [3:0]                   velocity_valid,
  input  logic [3:0][3:0]              velocity_slot,
  input  logic [3:0][4:0]              velocity_group,
  input  logic [3:0]                   stress_valid,
  input  logic [3:0][3:0]              stress_slot,
  input  logic [3:0][4:0]              stress_group,
  output logic                         wb_req,
  output logic [3:0]                   wb_slot,
  output logic [7:0]                   wb_address,
  output logic [127:0]                 wb_data,
  output logic                         wb_velocity_last,
  input  logic                         wb_gnt
);

  localparam logic [1:0] UNIT_VELOCITY = 2'd0;
  localparam logic [1:0] UNIT_NORMAL = 2'd1;
  localparam logic [1:0] UNIT_SHEAR = 2'd2;

  // material sequence: index words, then one table read per cell
  logic [4:0]  material_step;
  logic        material_busy;
  logic        index_velocity;
  logic        index_stress;

  always_ff @(posedge clk) begin
    if (rst) begin
      material_step <= '0;
      material_busy <= 1'b0;
    end else if (material_start) begin
      material_step <= 5'd1;
      material_busy <= 1'b1;
    end else if (material_busy) begin
      material_step <= material_step + 5'd1;
      material_busy <= material_step != 5'd20;
    end
  end

  assign index_velocity = material_start;
  assign index_stress = material_busy & (material_step == 5'd1);
  assign iw_gnt = iw_req & !index_velocity & !index_stress;

  // index memory
  logic        index_ce;
  logic        index_we;
  logic [7:0]  index_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] index_read;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (rst) begin
      index_ce <= 1'b0;
      index_we <= 1'b0;
    end else begin
      index_ce <= index_velocity | index_stress | iw_req;
      index_we <= iw_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (index_velocity) begin
      index_address <= velocity_index_address;
    end else if (index_stress) begin
      index_address <= stress_index_address;
    end else begin
      index_address <= iw_addr;
    end
  end

  // the index memory takes its write data straight from stream_in, which holds
  // it until the next index beat
  logic [47:0] iw_data_q;

  always_ff @(posedge clk) begin
    iw_data_q <= iw_data;
  end

  // Checks start after an edge seen in reset: from a random start state the
  // reset synchronizer itself is unknown until the first edge.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    assert (!checks_armed || rst || !(index_we && iw_data != iw_data_q))
      else $error("update_unit: index write data changed before the memory took it");
  end

  sram_256x64 u_index (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (index_ce),
    .we      (index_we),
    .addr    (index_address),
    .wdata   ({16'd0, iw_data}),
    .rdata   (index_read)
  );

  logic [7:0][5:0] velocity_index;
  logic [7:0][5:0] stress_index;

  always_ff @(posedge clk) begin
    if (material_busy & (material_step == 5'd2)) begin
      velocity_index <= index_read[47:0];
    end
    if (material_busy & (material_step == 5'd3)) begin
      stress_index <= index_read[47:0];
    end
  end

  // material table, whose input stage also runs for a table write while frozen
  logic       table_velocity;
  logic       table_stress;
  logic [2:0] table_cell;
  logic       table_ce;
  logic       table_we;
  logic [5:0] table_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] table_read;
  /* verilator lint_on UNUSEDSIGNAL */

  assign table_velocity = material_busy & (material_step >= 5'd3) & (material_step <= 5'd10);
  assign table_stress = material_busy & (material_step >= 5'd11) & (material_step <= 5'd18);
  assign table_cell = table_velocity ? 3'(material_step - 5'd3) : 3'(material_step - 5'd11);

  always_ff @(posedge table_clk) begin
    if (rst) begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
    end else begin
      table_ce <= mat_we | table_velocity | table_stress;
      table_we <= mat_we;
    end
  end

  always_ff @(posedge table_clk) begin
    if (mat_we) begin
      table_address <= mat_addr;
    end else if (table_velocity) begin
      table_address <= velocity_index[table_cell];
    end else begin
      table_address <= stress_index[table_cell];
    end
  end

  sram_64x256 u_table (
    .clk     (table_clk),
    .scan_en (scan_en),
    .ce      (table_ce),
    .we      (table_we),
    .addr    (table_address),
    .wdata   ({64'd0, mat_wdata}),
    .rdata   (table_read)
  );

  // coefficients of the cells of this group: bx, by, bz for velocity, C11 to C66 for stress
  logic [7:0][2:0][15:0] buoyancy;
  logic [7:0][8:0][15:0] stiffness;
  logic [2:0]            buoyancy_cell;
  logic [2:0]            stiffness_cell;

  assign buoyancy_cell = 3'(material_step - 5'd5);
  assign stiffness_cell = 3'(material_step - 5'd13);

  always_ff @(posedge clk) begin
    if (material_busy & (material_step >= 5'd5) & (material_step <= 5'd12)) begin
      buoyancy[buoyancy_cell] <= table_read[191:144];
    end
    if (material_busy & (material_step >= 5'd13) & (material_step <= 5'd20)) begin
      stiffness[stiffness_cell] <= table_read[143:0];
    end
  end

  // old words
  logic [127:0]       old_velocity;
  logic [8:3][127:0]  old_stress;

  always_ff @(posedge clk) begin
    if (velocity_old_load) begin
      old_velocity <= velocity_bus;
    end
    if (stress_old_load) begin
      old_stress[stress_old_field] <= stress_bus;
    end
  end

  // derivatives gathered by type and cell
  logic [2:0][7:0][31:0]      gather_velocity;
  logic [2:0][7:0][31:0]      gather_normal;
  logic [1:0][1:0][7:0][31:0] gather_shear;
  logic [LANES-1:0][1:0]      lane_unit;
  logic [LANES-1:0]           lane_set;
  logic [LANES-1:0][1:0]      lane_slot;
  logic [LANES-1:0][3:0]      lane_result;
  logic [LANES-1:0]           lane_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
    /* verilator lint_off UNUSEDSIGNAL */
    logic       unused_stress;
    logic [3:0] unused_field;
    logic [1:0] unused_axis;
    logic       unused_forward;
    /* verilator lint_on UNUSEDSIGNAL */

    derivative_type u_type (
      .kind    (result_tag[lane][7:3]),
      .stress  (unused_stress),
      .field   (unused_field),
      .axis    (unused_axis),
      .forward (unused_forward),
      .unit    (lane_unit[lane]),
      .set     (lane_set[lane]),
      .slot    (lane_slot[lane]),
      .result  (lane_result[lane]),
      .last    (lane_last[lane])
    );
  end

  // At one or two lanes cell c always comes from lane c mod LANES, so each
  // gather entry has one source; three lanes take any cell.
  logic [7:0]       gather_hit;
  logic [7:0][1:0]  gather_unit;
  logic [7:0]       gather_set;
  logic [7:0][1:0]  gather_slot;
  logic [7:0][31:0] gather_value;

  for (genvar k = 0; k < 8; k++) begin : g_gather
    localparam int SOURCE = (LANES == 3) ? 0 : k % LANES;

    always_comb begin
      gather_hit[k] = 1'b0;
      gather_unit[k] = lane_unit[SOURCE];
      gather_set[k] = lane_set[SOURCE];
      gather_slot[k] = lane_slot[SOURCE];
      gather_value[k] = result_value[SOURCE];
      for (int lane = 0; lane < LANES; lane++) begin
        if ((LANES == 3 || lane == SOURCE) && result_valid[lane] && result_tag[lane][2:0] == 3'(k)) begin
          gather_hit[k] = 1'b1;
          gather_unit[k] = lane_unit[lane];
          gather_set[k] = lane_set[lane];
          gather_slot[k] = lane_slot[lane];
          gather_value[k] = result_value[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (gather_hit[k]) begin
        case (gather_unit[k])
          UNIT_VELOCITY: gather_velocity[gather_slot[k]][k] <= gather_value[k];
          UNIT_NORMAL: gather_normal[gather_slot[k]][k] <= gather_value[k];
          default: gather_shear[gather_set[k]][gather_slot[k][0]][k] <= gather_value[k];
        endcase
      end
    end
  end

  // drain requests: the first cell of a result's last type is out
  logic       velocity_trigger;
  logic       normal_trigger;
  logic       shear_trigger;
  logic [3:0] trigger_result;
  logic [1:0] trigger_frame;

  always_comb begin
    velocity_trigger = 1'b0;
    normal_trigger = 1'b0;
    shear_trigger = 1'b0;
    trigger_result = '0;
    trigger_frame = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_valid[lane] & lane_last[lane] & (result_tag[lane][2:0] == 3'd0)) begin
        velocity_trigger = lane_unit[lane] == UNIT_VELOCITY;
        normal_trigger = lane_unit[lane] == UNIT_NORMAL;
        shear_trigger = lane_unit[lane] == UNIT_SHEAR;
        trigger_result = lane_result[lane];
        trigger_frame = result_tag[lane][9:8];
      end
    end
  end

  // velocity drain, one cell per cycle
  logic       velocity_active;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] velocity_step;
  logic [3:0] velocity_result;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] velocity_frame;
  logic [2:0] velocity_cell;

  drain_sequencer #(.STEPS(8)) u_velocity_drain (
    .clk            (clk),
    .rst            (rst),
    .trigger        (velocity_trigger),
    .trigger_result (trigger_result),
    .trigger_frame  (trigger_frame),
    .active         (velocity_active),
    .step           (velocity_step),
    .result         (velocity_result),
    .frame          (velocity_frame)
  );

  assign velocity_cell = velocity_step[2:0];

  logic        velocity_in_valid;
  logic [6:0]  velocity_in_tag;
  logic [31:0] velocity_dx;
  logic [31:0] velocity_dy;
  logic [31:0] velocity_dz;
  logic [15:0] velocity_b;
  logic [15:0] velocity_v;

  always_ff @(posedge clk) begin
    if (rst) begin
      velocity_in_valid <= 1'b0;
    end else begin
      velocity_in_valid <= velocity_active;
    end
  end

  logic [15:0] velocity_buoyancy;

  always_comb begin
    case (velocity_result[1:0])
      2'd0: velocity_buoyancy = buoyancy[velocity_cell][0];
      2'd1: velocity_buoyancy = buoyancy[velocity_cell][1];
      default: velocity_buoyancy = buoyancy[velocity_cell][2];
    endcase
  end

  always_ff @(posedge clk) begin
    velocity_in_tag <= {velocity_frame, velocity_result[1:0], velocity_cell};
    velocity_dx <= gather_velocity[0][velocity_cell];
    velocity_dy <= gather_velocity[1][velocity_cell];
    velocity_dz <= gather_velocity[2][velocity_cell];
    velocity_b <= velocity_buoyancy;
    velocity_v <= old_velocity[16*velocity_cell +: 16];
  end

  logic        velocity_out_valid;
  logic [6:0]  velocity_out_tag;
  logic [15:0] velocity_out;

  upd_velocity #(.TAG_W(7)) u_velocity (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (velocity_in_valid),
    .in_tag    (velocity_in_tag),
    .dx        (velocity_dx),
    .dy        (velocity_dy),
    .dz        (velocity_dz),
    .b         (velocity_b),
    .v         (velocity_v),
    .out_valid (velocity_out_valid),
    .out_tag   (velocity_out_tag),
    .result    (velocity_out)
  );

  // normal stress drain, sxx, syy and szz of a cell in turn
  logic       normal_active;
  logic [4:0] normal_step;
  logic [3:0] normal_result;
  logic [1:0] normal_frame;
  logic [2:0] normal_cell;
  logic [1:0] normal_field;

  drain_sequencer #(.STEPS(24)) u_normal_drain (
    .clk            (clk),
    .rst            (rst),
    .trigger        (normal_trigger),
    .trigger_result (trigger_result),
    .trigger_frame  (trigger_frame),
    .active         (normal_active),
    .step           (normal_step),
    .result         (normal_result),
    .frame          (normal_frame)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] unused_normal_result;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_normal_result = normal_result;
  assign normal_cell = 3'(normal_step / 5'd3);
  assign normal_field = 2'(normal_step % 5'd3);

  logic [2:0][15:0] normal_scale;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0][15:0] normal_stiffness;
  /* verilator lint_on UNUSEDSIGNAL */

  assign normal_stiffness = stiffness[normal_cell];

  always_comb begin
    case (normal_field)
      2'd0: normal_scale = {normal_stiffness[2], normal_stiffness[1], normal_stiffness[0]};
      2'd1: normal_scale = {normal_stiffness[4], normal_stiffness[3], normal_stiffness[1]};
      default: normal_scale = {normal_stiffness[5], normal_stiffness[4], normal_stiffness[2]};
    endcase
  end

  logic        normal_in_valid;
  logic [6:0]  normal_in_tag;
  logic [31:0] normal_e1;
  logic [31:0] normal_e2;
  logic [31:0] normal_e3;
  logic [15:0] normal_ca;
  logic [15:0] normal_cb;
  logic [15:0] normal_cc;
  logic [15:0] normal_s;

  always_ff @(posedge clk) begin
    if (rst) begin
      normal_in_valid <= 1'b0;
    end else begin
      normal_in_valid <= normal_active;
    end
  end

  always_ff @(posedge clk) begin
    normal_in_tag <= {normal_frame, normal_field, normal_cell};
    normal_e1 <= gather_normal[0][normal_cell];
    normal_e2 <= gather_normal[1][normal_cell];
    normal_e3 <= gather_normal[2][normal_cell];
    normal_ca <= normal_scale[0];
    normal_cb <= normal_scale[1];
    normal_cc <= normal_scale[2];
    normal_s <= old_stress[4'd3 + {2'd0, normal_field}][16*normal_cell +: 16];
  end

  logic        normal_out_valid;
  logic [6:0]  normal_out_tag;
  logic [15:0] normal_out;

  upd_normal #(.TAG_W(7)) u_normal (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (normal_in_valid),
    .in_tag    (normal_in_tag),
    .e1        (normal_e1),
    .e2        (normal_e2),
    .e3        (normal_e3),
    .ca        (normal_ca),
    .cb        (normal_cb),
    .cc        (normal_cc),
    .s         (normal_s),
    .out_valid (normal_out_valid),
    .out_tag   (normal_out_tag),
    .result    (normal_out)
  );

  // shear drain; sxy uses the second gather set
  logic       shear_active;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] shear_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] shear_result;
  logic [1:0] shear_frame;
  logic [2:0] shear_cell;
  logic       shear_set;

  drain_sequencer #(.STEPS(8)) u_shear_drain (
    .clk            (clk),
    .rst            (rst),
    .trigger        (shear_trigger),
    .trigger_result (trigger_result),
    .trigger_frame  (trigger_frame),
    .active         (shear_active),
    .step           (shear_step),
    .result         (shear_result),
    .frame          (shear_frame)
  );

  assign shear_cell = shear_step[2:0];
  assign shear_set = shear_result == 4'd8;

  logic        shear_in_valid;
  logic [6:0]  shear_in_tag;
  logic [31:0] shear_dp;
  logic [31:0] shear_dq;
  logic [15:0] shear_c;
  logic [15:0] shear_s;

  always_ff @(posedge clk) begin
    if (rst) begin
      shear_in_valid <= 1'b0;
    end else begin
      shear_in_valid <= shear_active;
    end
  end

  // the stiffness index of syz, sxz and sxy (C44, C55, C66) equals the field number
  logic [15:0]  shear_stiffness;
  logic [127:0] shear_old;

  always_comb begin
    case (shear_result)
      4'd6: begin
        shear_stiffness = stiffness[shear_cell][6];
        shear_old = old_stress[6];
      end
      4'd7: begin
        shear_stiffness = stiffness[shear_cell][7];
        shear_old = old_stress[7];
      end
      default: begin
        shear_stiffness = stiffness[shear_cell][8];
        shear_old = old_stress[8];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    shear_in_tag <= {shear_frame, 2'(shear_result - 4'd6), shear_cell};
    shear_dp <= gather_shear[shear_set][0][shear_cell];
    shear_dq <= gather_shear[shear_set][1][shear_cell];
    shear_c <= shear_stiffness;
    shear_s <= shear_old[16*shear_cell +: 16];
  end

  logic        shear_out_valid;
  logic [6:0]  shear_out_tag;
  logic [15:0] shear_out;

  upd_shear #(.TAG_W(7)) u_shear (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (shear_in_valid),
    .in_tag    (shear_in_tag),
    .dp        (shear_dp),
    .dq        (shear_dq),
    .c         (shear_c),
    .s         (shear_s),
    .out_valid (shear_out_valid),
    .out_tag   (shear_out_tag),
    .result    (shear_out)
  );

  // an old word is reloaded only after the last read of its drain
  always_ff @(posedge clk) begin
    assert (!checks_armed || rst || !(velocity_old_load && velocity_active && velocity_step != 5'd7))
      else $error("update_unit: old velocity word reloaded during its drain");
    assert (!checks_armed || rst || !(stress_old_load && stress_old_field <= 4'd5 && normal_active
                              && normal_step <= 5'd21 + 5'(stress_old_field) - 5'd3))
      else $error("update_unit: old normal stress word reloaded during its drain");
    assert (!checks_armed || rst || !(stress_old_load && stress_old_field >= 4'd6 && shear_active
                              && shear_result == stress_old_field && shear_step != 5'd7))
      else $error("update_unit: old shear stress word reloaded during its drain");
  end

  // write-back words: velocity, sxx, syy, szz, syz, sxz, sxy
  // Three lanes keep vx, vy and vz in words of their own. Their slot leaves the
  // velocity macro few free cycles, so a velocity word can still wait for its
  // write when the next velocity result of the group arrives.
  localparam int VELOCITY_WORDS = (LANES == 3) ? 3 : 1;
  localparam int WORDS = VELOCITY_WORDS + 6;

  logic [WORDS-1:0][127:0] word;
  logic [WORDS-1:0]        word_pending;
  logic [WORDS-1:0][3:0]   word_slot;
  logic [WORDS-1:0][7:0]   word_address;
  logic [WORDS-1:0]        word_done;
  logic [WORDS-1:0]        word_valid;
  logic [WORDS-1:0][3:0]   word_field;
  logic [WORDS-1:0][1:0]   word_frame;
  logic [WORDS-1:0]        word_stress;
  logic [WORDS-1:0][2:0]   word_cell;
  logic [WORDS-1:0][15:0]  word_value;

  for (genvar n = 0; n < VELOCITY_WORDS; n++) begin : g_velocity_word
    if (VELOCITY_WORDS == 1) begin : g_shared
      assign word_valid[n] = velocity_out_valid;
    end else begin : g_own
      assign word_valid[n] = velocity_out_valid & (velocity_out_tag[4:3] == 2'(n));
    end
    assign word_field[n] = {2'd0, velocity_out_tag[4:3]};
    assign word_frame[n] = velocity_out_tag[6:5];
    assign word_stress[n] = 1'b0;
    assign word_cell[n] = velocity_out_tag[2:0];
    assign word_value[n] = velocity_out;
  end

  for (genvar n = 0; n < 3; n++) begin : g_stress_word
    assign word_valid[VELOCITY_WORDS+n] = normal_out_valid & (normal_out_tag[4:3] == 2'(n));
    assign word_field[VELOCITY_WORDS+n] = 4'(3 + n);
    assign word_frame[VELOCITY_WORDS+n] = normal_out_tag[6:5];
    assign word_stress[VELOCITY_WORDS+n] = 1'b1;
    assign word_cell[VELOCITY_WORDS+n] = normal_out_tag[2:0];
    assign word_value[VELOCITY_WORDS+n] = normal_out;
    assign word_valid[VELOCITY_WORDS+3+n] = shear_out_valid & (shear_out_tag[4:3] == 2'(n));
    assign word_field[VELOCITY_WORDS+3+n] = 4'(6 + n);
    assign word_frame[VELOCITY_WORDS+3+n] = shear_out_tag[6:5];
    assign word_stress[VELOCITY_WORDS+3+n] = 1'b1;
    assign word_cell[VELOCITY_WORDS+3+n] = shear_out_tag[2:0];
    assign word_value[VELOCITY_WORDS+3+n] = shear_out;
  end

  // the vz word completes the velocity group
  logic velocity_word_last;

  if (VELOCITY_WORDS == 1) begin : g_last_shared
    always_ff @(posedge clk) begin
      if (word_done[0]) begin
        velocity_word_last <= word_field[0] == 4'd2;
      end
    end
  end else begin : g_last_own
    assign velocity_word_last = 1'b1;
  end

  // write arbitration, fixed priority
  // Three lanes serve the words in the order in which their results complete
  // (vx, vy, sxz, sxx, syy, szz, vz, sxy, syz). In word order a shear word that
  // waits for a free stress cycle holds the velocity words back, and the write
  // path falls behind the slot.
  localparam int COMPLETION_ORDER [9] = '{0, 1, 7, 3, 4, 5, 2, 8, 6};

  logic [WORDS-1:0] word_grant;
  logic             word_any;

  always_comb begin
    int n;
    word_grant = '0;
    for (int rank = WORDS - 1; rank >= 0; rank--) begin
      n = (LANES == 3) ? COMPLETION_ORDER[rank] : rank;
      if (word_pending[n]) begin
        word_grant = WORDS'(1) << n;
      end
    end
  end

  assign word_any = word_pending != '0;

  // The chosen word goes to a register here and to a copy register by each
  // bank row before it is requested, so the long wires to the banks start and
  // end at registers. A new word may be taken at the grant edge, because the
  // macro takes the row copy loaded at that edge.
  logic [1:0] write_state;
  logic       write_take;

  localparam logic [1:0] WRITE_IDLE = 2'd0;
  localparam logic [1:0] WRITE_COPY = 2'd1;
  localparam logic [1:0] WRITE_REQUEST = 2'd2;

  assign write_take = word_any & ((write_state == WRITE_IDLE) | ((write_state == WRITE_REQUEST) & wb_gnt));
  assign wb_req = write_state == WRITE_REQUEST;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_state <= WRITE_IDLE;
    end else if (write_take) begin
      write_state <= WRITE_COPY;
    end else if (write_state == WRITE_COPY) begin
      write_state <= WRITE_REQUEST;
    end else if (wb_gnt) begin
      write_state <= WRITE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < WORDS; n++) begin
      if (write_take & word_grant[n]) begin
        wb_slot <= word_slot[n];
        wb_address <= word_address[n];
        wb_data <= word[n];
        wb_velocity_last <= (n == VELOCITY_WORDS - 1) & velocity_word_last;
      end
    end
  end

  for (genvar n = 0; n < WORDS; n++) begin : g_word
    logic        frame_valid;
    logic [3:0]  frame_slot;
    logic [4:0]  frame_group;
    logic [7:0]  field_base;

    assign frame_valid = word_stress[n] ? stress_valid[word_frame[n]] : velocity_valid[word_frame[n]];
    assign frame_slot = word_stress[n] ? stress_slot[word_frame[n]] : velocity_slot[word_frame[n]];
    assign frame_group = word_stress[n] ? stress_group[word_frame[n]] : velocity_group[word_frame[n]];
    assign field_base = {4'd0, word_field[n]} * 8'd25;
    assign word_done[n] = word_valid[n] & (word_cell[n] == 3'd7);

    always_ff @(posedge clk) begin
      for (int position = 0; position < 8; position++) begin
        if (word_valid[n] && word_cell[n] == 3'(position)) begin
          word[n][16*position +: 16] <= word_value[n];
        end
      end
      if (word_done[n]) begin
        word_slot[n] <= frame_slot;
        word_address[n] <= field_base + {3'd0, frame_group};
      end
    end

    // results of flush planes are dropped
    always_ff @(posedge clk) begin
      if (rst) begin
        word_pending[n] <= 1'b0;
      end else if (word_done[n]) begin
        word_pending[n] <= frame_valid;
      end else if (write_take & word_grant[n]) begin
        word_pending[n] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      assert (!checks_armed || rst || !(word_valid[n] && word_pending[n] && !(write_take && word_grant[n])))
        else $error("update_unit: write-back word %0d overwritten before its write", n);
    end
  end

endmodule
