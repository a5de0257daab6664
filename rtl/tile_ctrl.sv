module tile_ctrl #(
  parameter int LANES = 2,
  parameter int TAG_W = 10
) (
  input  logic                         clk_free,
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         cfg_req,
  input  logic                         cfg_we,
  input  logic [11:0]                  cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_ack,
  output logic [31:0]                  cfg_rdata,
  input  logic                         plane_out_tready,
  input  logic                         out_idle,
  output logic                         run_next,
  output logic [2:0]                   freeze_bank,
  output logic                         freeze_align,
  output logic [LANES-1:0]             freeze_lane,
  output logic                         freeze_update,
  output logic                         freeze_table,
  output logic                         freeze_control,
  output logic                         freeze_stream_in,
  output logic                         freeze_stream_out,
  output logic [4:0]                   groups,
  output logic [15:0]                  nz,
  output logic [1:0]                   start_count,
  output logic [191:0]                 coef,
  output logic                         mat_we,
  output logic [5:0]                   mat_addr,
  output logic [191:0]                 mat_wdata,
  input  logic                         pass_done,
  input  logic                         stream_error,
  input  logic                         beat_waiting,
  output logic                         in_grant,
  output logic [3:0]                   in_slot,
  output logic [7:0]                   in_index_base,
  input  logic                         in_take,
  input  logic [4:0]                   in_groups_done,
  input  logic                         in_plane_done,
  input  logic                         sw_req,
  input  logic [3:0]                   sw_slot,
  input  logic [7:0]                   sw_addr,
  output logic                         sw_gnt,
  input  logic                         sr_req,
  input  logic [3:0]                   sr_slot,
  input  logic [7:0]                   sr_addr,
  output logic                         sr_gnt,
  output logic                         sr_rvalid,
  output logic [2:0]                   sr_bank,
  output logic                         so_req,
  output logic [3:0]                   so_slot,
  output logic                         so_last,
  input  logic                         so_take,
  input  logic                         so_read_done,
  input  logic                         wb_req,
  input  logic [3:0]                   wb_slot,
  input  logic [7:0]                   wb_address,
  input  logic                         wb_velocity_last,
  output logic                         wb_gnt,
  output logic [7:0][1:0]              bank_ce,
  output logic [7:0][1:0]              bank_we,
  output logic [7:0][1:0][7:0]         bank_address,
  output logic [7:0]                   bank_write_stream,
  output logic [7:0]                   bank_read_macro,
  output logic [7:0]                   bank_read_zero,
  output logic [2:0]                   velocity_bank,
  output logic                         velocity_select,
  output logic                         velocity_load,
  output logic                         velocity_buffer,
  output logic [2:0]                   velocity_word,
  output logic [2:0]                   stress_bank,
  output logic                         stress_select,
  output logic                         stress_load,
  output logic                         stress_buffer,
  output logic [2:0]                   stress_word,
  output logic                         depth_load,
  output logic [LANES-1:0]             lane_valid,
  output logic [LANES-1:0][1:0]        lane_axis,
  output logic [LANES-1:0][TAG_W-1:0]  lane_tag,
  output logic [LANES-1:0][2:0]        lane_cell,
  output logic [LANES-1:0][3:0]        lane_offset,
  output logic [LANES-1:0][2:0]        lane_rotate,
  output logic [LANES-1:0][2:0]        lane_kind,
  output logic [LANES-1:0]             lane_stress,
  output logic                         velocity_old_load,
  output logic                         stress_old_load,
  output logic [3:0]                   stress_old_field,
  output logic                         material_start,
  output logic [7:0]                   velocity_index_address,
  output logic [7:0]                   stress_index_address,
  output logic [3:0]                   velocity_valid,
  output logic [3:0][3:0]              velocity_slot,
  output logic [3:0][4:0]              velocity_group,
  output logic [3:0]                   stress_valid,
  output logic [3:0][3:0]              stress_slot,
  output logic [3:0][4:0]              stress_group
);

  localparam int CONSUME_CYCLES = 144 / LANES;

  // configuration registers
  logic [4:0] nx;
  logic [4:0] ny;
  logic [1:0] row_groups;
  logic       busy;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] unused_nx;
  logic       unused_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_nx = nx;
  assign unused_busy = busy;

  tile_regs #(.LANES(LANES)) u_regs (
    .clk          (clk_free),
    .rst          (rst),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .nx           (nx),
    .ny           (ny),
    .nz           (nz),
    .groups       (groups),
    .row_groups   (row_groups),
    .coef         (coef),
    .mat_we       (mat_we),
    .mat_addr     (mat_addr),
    .mat_wdata    (mat_wdata),
    .start_count  (start_count),
    .pass_done    (pass_done),
    .stream_error (stream_error),
    .busy         (busy)
  );

  // freeze: port flop, then one level of replicas that drive the clock gates
  logic ready_q;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= plane_out_tready;
    end
  end

  assign run_next = ready_q | out_idle;

  // The material table and its input stage also run for the two edges of a
  // table write, so a write while frozen and idle is not lost.
  logic mat_we_q;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      mat_we_q <= 1'b0;
    end else begin
      mat_we_q <= mat_we;
    end
  end

  assign freeze_table = freeze_update | mat_we | mat_we_q;

  // Checks start after an edge seen in reset: from a random start state the
  // reset synchronizer itself is unknown until the first edge.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  logic free_checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      free_checks_armed <= 1'b1;
    end
  end

  // the table takes its write data straight from the staging registers
  logic [191:0] mat_wdata_q;

  always_ff @(posedge clk_free) begin
    mat_wdata_q <= mat_wdata;
  end

  always_ff @(posedge clk_free) begin
    assert (!free_checks_armed || rst || !(mat_we_q && mat_wdata != mat_wdata_q))
      else $error("tile_ctrl: staging words changed during a table write");
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      freeze_bank <= '1;
      freeze_align <= 1'b1;
      freeze_lane <= '1;
      freeze_update <= 1'b1;
      freeze_control <= 1'b1;
      freeze_stream_in <= 1'b1;
      freeze_stream_out <= 1'b1;
    end else begin
      freeze_bank <= {3{run_next}};
      freeze_align <= run_next;
      freeze_lane <= {LANES{run_next}};
      freeze_update <= run_next;
      freeze_control <= run_next;
      freeze_stream_in <= run_next;
      freeze_stream_out <= run_next;
    end
  end

  // schedule table, looked up a cycle ahead
  logic [7:0] frame_cycle;
  logic [7:0] frame_last;
  logic [7:0] consume_delay;
  logic [7:0] material_cycle;
  logic [2:0] stress_lag;
  logic [9:0] velocity_next;
  logic [9:0] stress_next;
  logic       depth_next;

  group_schedule #(.LANES(LANES)) u_schedule (
    .cycle          (frame_cycle),
    .frame_last     (frame_last),
    .consume_delay  (consume_delay),
    .material_cycle (material_cycle),
    .stress_lag     (stress_lag),
    .velocity_next  (velocity_next),
    .stress_next    (stress_next),
    .depth_next     (depth_next)
  );

  // sequencer state
  logic        active;
  logic        wide_ring;
  logic [15:0] in_plane;
  logic [3:0]  in_index_slot;
  logic [3:0]  in_pass;
  logic [15:0] planes_left;
  logic [1:0]  starts_taken;
  logic [3:0]  taken_slot;
  logic        left_zero;
  logic        left_one;
  logic        taken_done;
  logic [15:0] slot_valid;
  logic [15:0][3:0] slot_pass;
  logic [15:0] slot_last;
  logic [15:0] slot_busy;
  logic [15:0] index_busy;
  logic [4:0]  live;
  logic        used;

  logic [15:0] v_plane;
  logic [4:0]  v_group;
  logic [1:0]  v_x;
  logic [4:0]  v_y;
  logic [3:0]  v_index_slot;
  logic [15:0] s_plane;
  logic [4:0]  s_group;
  logic [1:0]  s_x;
  logic [4:0]  s_y;
  logic [3:0]  s_index_slot;
  logic [2:0]  s_hold;
  logic [15:0] out_plane;

  logic        frame_active;
  logic        frame_end;
  logic        frame_start;
  logic [1:0]  frame_id;

  logic        start_pending;
  logic        restart;
  logic [4:0]  last_group;
  logic [1:0]  last_x;
  logic [3:0]  index_slots_last;

  // Plane distances are kept as small counts beside the plane numbers, so that
  // the tests below need no 16-bit compare. in_lead is in_plane - v_plane (4 to
  // 6), taken_lead is the last taken plane minus v_plane (held at 0 below 4), out_lead is
  // in_plane - out_plane and done_lead is the last plane finished by stress
  // minus out_plane.
  logic [2:0]        in_lead;
  logic [2:0]        taken_lead;
  logic [4:0]        out_lead;
  logic signed [4:0] done_lead;
  logic              in_next;
  logic              v_next;
  logic              out_next;
  logic              done_next;

  assign start_pending = start_count != starts_taken;

  // A start that finds the tile idle waits for the frame still running from the
  // finished pass, because that frame's stress completion would count for the new one.
  assign restart = start_pending & !frame_active;
  assign last_group = groups - 5'd1;
  assign last_x = row_groups - 2'd1;
  assign index_slots_last = wide_ring ? 4'd9 : 4'd15;
  assign frame_end = frame_active & (frame_cycle == frame_last);

  // The depth masks are taken from registers, so a slot tag that changed in the
  // cycle before holds the next group slot back by one cycle.
  logic [8:0] v_depth_q;
  logic [8:0] s_depth_q;
  logic       tags_settled;

  // input plane needed by the next velocity group
  logic [3:0]  need_slot;
  logic        need_assigned;
  logic        need_written;
  logic        velocity_ready;

  assign need_slot = v_plane[3:0] + 4'd4;
  assign need_assigned = in_lead >= 3'd5;
  assign need_written = !slot_valid[need_slot] | (taken_lead >= 3'd5)
                        | ((taken_lead == 3'd4) & (taken_done | (in_groups_done > v_group)));
  assign velocity_ready = need_assigned & need_written;
  assign frame_start = active & (!frame_active | frame_end) & velocity_ready & tags_settled;

  // plane grant to the input stream, at most one plane ahead of the need
  logic grant_room;
  logic flush_now;
  logic take_new_pass;
  logic go_idle;

  assign grant_room = active & !slot_busy[in_plane[3:0]] & !index_busy[in_index_slot]
                      & (in_lead <= 3'd5);
  assign flush_now = grant_room & !need_assigned & left_zero
                     & !(start_pending & beat_waiting) & (live != 5'd0);
  assign in_grant = grant_room & !flush_now & (!left_zero | start_pending);
  assign in_slot = in_plane[3:0];
  assign in_index_base = wide_ring ? 8'(in_index_slot * 5'd25) : {in_index_slot, 4'd0};
  assign take_new_pass = left_zero;
  assign go_idle = active & used & (live == 5'd0) & left_zero & !in_take;

  // output planes: final once stress has read plane z + 4 completely
  logic       out_final;
  logic       out_real;
  logic [1:0] out_count;
  logic [1:0][3:0] out_queue;

  assign out_final = active & (out_lead != 5'd0) & (done_lead >= 5'sd4);
  assign out_real = slot_valid[out_plane[3:0]];
  assign so_req = out_final & out_real & (out_count != 2'd2);
  assign so_slot = out_plane[3:0];
  assign so_last = slot_last[out_plane[3:0]];

  // ring slot release
  logic [3:0] release_slot;

  assign release_slot = out_queue[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= '0;
    end else begin
      if (so_take & !so_read_done) begin
        out_count <= out_count + 2'd1;
      end else if (so_read_done & !so_take) begin
        out_count <= out_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (so_read_done) begin
      out_queue[0] <= out_queue[1];
    end
    if (so_take) begin
      if (so_read_done) begin
        out_queue[out_count - 2'd1] <= so_slot;
      end else begin
        out_queue[out_count[0]] <= so_slot;
      end
    end
  end

  // index slot of a stress group is free after its index read
  logic        index_release;
  logic [3:0]  f_s_index_slot;
  logic        f_s_final;
  logic        f_s_valid;

  assign index_release = frame_active & (frame_cycle == material_cycle + 8'd2) & f_s_final & f_s_valid;

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      wide_ring <= 1'b0;
      in_plane <= '0;
      in_index_slot <= '0;
      in_pass <= '0;
      planes_left <= '0;
      starts_taken <= '0;
      taken_slot <= 4'hF;
      taken_done <= 1'b1;
      slot_valid <= '0;
      slot_busy <= '0;
      index_busy <= '0;
      live <= '0;
      used <= 1'b0;
      v_plane <= '0;
      v_group <= '0;
      v_x <= '0;
      v_y <= '0;
      v_index_slot <= '0;
      s_plane <= '0;
      s_group <= '0;
      s_x <= '0;
      s_y <= '0;
      s_index_slot <= '0;
      s_hold <= '0;
      out_plane <= '0;
    end else if (!active) begin
      if (restart) begin
        active <= 1'b1;
        used <= 1'b0;
        wide_ring <= groups > 5'd16;
        in_plane <= '0;
        in_index_slot <= '0;
        taken_slot <= 4'hF;
        taken_done <= 1'b1;
        slot_valid <= '0;
        slot_busy <= '0;
        index_busy <= '0;
        v_plane <= -16'd4;
        v_group <= '0;
        v_x <= '0;
        v_y <= '0;
        v_index_slot <= (groups > 5'd16) ? 4'd6 : 4'd12;
        s_plane <= -16'd8;
        s_group <= '0;
        s_x <= '0;
        s_y <= '0;
        s_index_slot <= (groups > 5'd16) ? 4'd2 : 4'd8;
        s_hold <= stress_lag;
        out_plane <= '0;
      end
    end else begin
      if (go_idle) begin
        active <= 1'b0;
      end

      // plane assignment
      if (in_take | flush_now) begin
        in_plane <= in_plane + 16'd1;
        in_index_slot <= (in_index_slot == index_slots_last) ? 4'd0 : in_index_slot + 4'd1;
        slot_valid[in_plane[3:0]] <= in_take;
        slot_busy[in_plane[3:0]] <= 1'b1;
      end
      if (in_take) begin
        used <= 1'b1;
        index_busy[in_index_slot] <= 1'b1;
        taken_slot <= in_plane[3:0];
        taken_done <= 1'b0;
        slot_pass[in_plane[3:0]] <= take_new_pass ? in_pass + 4'd1 : in_pass;
        slot_last[in_plane[3:0]] <= take_new_pass ? nz_one : left_one;
        if (take_new_pass) begin
          in_pass <= in_pass + 4'd1;
          planes_left <= nz_last;
          starts_taken <= starts_taken + 2'd1;
        end else begin
          planes_left <= planes_left - 16'd1;
        end
      end
      // the done pulse of a plane can meet the take of the next
      if (in_plane_done & !in_take) begin
        taken_done <= 1'b1;
      end

      // live planes
      if (in_take & !so_read_done) begin
        live <= live + 5'd1;
      end else if (so_read_done & !in_take) begin
        live <= live - 5'd1;
      end

      // group counters advance at each frame start
      if (frame_start) begin
        if ((v_x == last_x) | (v_group == last_group)) begin
          v_x <= '0;
          v_y <= v_y + 5'd1;
        end else begin
          v_x <= v_x + 2'd1;
        end
        if (v_group == last_group) begin
          v_group <= '0;
          v_y <= '0;
          v_plane <= v_plane + 16'd1;
          v_index_slot <= (v_index_slot == index_slots_last) ? 4'd0 : v_index_slot + 4'd1;
        end else begin
          v_group <= v_group + 5'd1;
        end
        if (s_hold != 3'd0) begin
          s_hold <= s_hold - 3'd1;
        end else begin
          if ((s_x == last_x) | (s_group == last_group)) begin
            s_x <= '0;
            s_y <= s_y + 5'd1;
          end else begin
            s_x <= s_x + 2'd1;
          end
          if (s_group == last_group) begin
            s_group <= '0;
            s_y <= '0;
            s_plane <= s_plane + 16'd1;
            s_index_slot <= (s_index_slot == index_slots_last) ? 4'd0 : s_index_slot + 4'd1;
          end else begin
            s_group <= s_group + 5'd1;
          end
        end
      end

      // output
      if (so_take | (out_final & !out_real)) begin
        out_plane <= out_plane + 16'd1;
      end
      if (out_final & !out_real) begin
        slot_busy[out_plane[3:0]] <= 1'b0;
      end
      if (so_read_done) begin
        slot_busy[release_slot] <= 1'b0;
      end
      if (index_release) begin
        index_busy[f_s_index_slot] <= 1'b0;
      end
    end
  end

  // plane distances and the count of planes left
  logic [15:0] nz_last;
  logic        nz_one;
  logic        nz_two;

  assign in_next = in_take | flush_now;
  assign v_next = frame_start & (v_group == last_group);
  assign out_next = so_take | (out_final & !out_real);
  assign done_next = frame_end & f_s_final;

  // nz only changes while idle, and a start follows its write by several cycles
  always_ff @(posedge clk) begin
    nz_last <= nz - 16'd1;
    nz_one <= nz == 16'd1;
    nz_two <= nz == 16'd2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_lead <= 3'd4;
      taken_lead <= 3'd3;
      out_lead <= '0;
      done_lead <= -5'sd9;
      left_zero <= 1'b1;
      left_one <= 1'b0;
    end else if (!active) begin
      if (restart) begin
        in_lead <= 3'd4;
        taken_lead <= 3'd3;
        out_lead <= '0;
        done_lead <= -5'sd9;
      end
    end else begin
      in_lead <= in_lead + 3'(in_next) - 3'(v_next);
      if (in_take) begin
        taken_lead <= in_lead - 3'(v_next);
      end else if (taken_lead != 3'd0) begin
        taken_lead <= taken_lead - 3'(v_next);
      end
      out_lead <= out_lead + 5'(in_next) - 5'(out_next);
      done_lead <= done_lead + 5'(done_next) - 5'(out_next);
      if (in_take) begin
        if (take_new_pass) begin
          left_zero <= nz_one;
          left_one <= nz_two;
        end else begin
          left_zero <= left_one;
          left_one <= planes_left == 16'd2;
        end
      end
    end
  end

  // The frame counter rests on the last cycle between frames, where the
  // table ahead gives the ops of cycle 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      frame_cycle <= frame_last;
      frame_id <= '0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
      frame_cycle <= '0;
      frame_id <= frame_id + 2'd1;
    end else if (frame_end) begin
      frame_active <= 1'b0;
    end else if (frame_active) begin
      frame_cycle <= frame_cycle + 8'd1;
    end
  end

  // frame descriptors, taken at the frame start
  logic [3:0]  v_slot;
  logic [3:0]  s_slot;
  logic [8:0]  v_depth;
  logic [8:0]  s_depth;

  assign v_slot = v_plane[3:0];
  assign s_slot = s_plane[3:0];

  always_comb begin
    for (int o = 0; o < 9; o++) begin
      v_depth[o] = slot_valid[v_slot] & slot_valid[4'(v_slot + 4'(o) - 4'd4)]
                   & (slot_pass[4'(v_slot + 4'(o) - 4'd4)] == slot_pass[v_slot]);
      s_depth[o] = (s_hold == 3'd0) & slot_valid[s_slot] & slot_valid[4'(s_slot + 4'(o) - 4'd4)]
                   & (slot_pass[4'(s_slot + 4'(o) - 4'd4)] == slot_pass[s_slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tags_settled <= 1'b0;
    end else begin
      tags_settled <= !(in_take | flush_now | frame_start | !active);
    end
  end

  always_ff @(posedge clk) begin
    v_depth_q <= v_depth;
    s_depth_q <= s_depth;
  end

  logic        f_v_valid;
  logic [3:0]  f_v_slot;
  logic [4:0]  f_v_group;
  logic [1:0]  f_v_x;
  logic [4:0]  f_v_y;
  logic [8:0]  f_v_depth;
  logic [7:0]  f_v_index;
  logic [3:0]  f_s_slot;
  logic [4:0]  f_s_group;
  logic [1:0]  f_s_x;
  logic [4:0]  f_s_y;
  logic [8:0]  f_s_depth;
  logic [7:0]  f_s_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      f_v_valid <= 1'b0;
      f_s_valid <= 1'b0;
      f_s_final <= 1'b0;
    end else if (frame_start) begin
      f_v_valid <= slot_valid[v_slot];
      f_s_valid <= (s_hold == 3'd0) & slot_valid[s_slot];
      f_s_final <= (s_hold == 3'd0) & (s_group == last_group);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      f_v_slot <= v_slot;
      f_v_group <= v_group;
      f_v_x <= v_x;
      f_v_y <= v_y;
      f_v_depth <= v_depth_q;
      f_v_index <= (wide_ring ? 8'(v_index_slot * 5'd25) : {v_index_slot, 4'd0}) + {3'd0, v_group};
      f_s_slot <= s_slot;
      f_s_group <= s_group;
      f_s_x <= s_x;
      f_s_y <= s_y;
      f_s_depth <= s_depth_q;
      f_s_index <= (wide_ring ? 8'(s_index_slot * 5'd25) : {s_index_slot, 4'd0}) + {3'd0, s_group};
      f_s_index_slot <= s_index_slot;
    end
  end

  // descriptor ring for the lanes and the update unit, by frame number
  logic [1:0] next_frame;

  assign next_frame = frame_id + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      velocity_valid <= '0;
      stress_valid <= '0;
    end else if (frame_start) begin
      velocity_valid[next_frame] <= slot_valid[v_slot];
      stress_valid[next_frame] <= (s_hold == 3'd0) & slot_valid[s_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      velocity_slot[next_frame] <= v_slot;
      velocity_group[next_frame] <= v_group;
      stress_slot[next_frame] <= s_slot;
      stress_group[next_frame] <= s_group;
    end
  end

  // material sequence of the frame
  assign material_start = frame_active & (frame_cycle == material_cycle);
  assign velocity_index_address = f_v_index;
  assign stress_index_address = f_s_index;

  // ops of the next cycle, decoded and registered
  logic       vn_valid;
  logic       vn_old;
  logic [4:0] vn_code;
  logic [2:0] vn_word;
  logic       sn_valid;
  logic       sn_old;
  logic [4:0] sn_code;
  logic [2:0] sn_word;
  logic [3:0] vn_field;
  logic [1:0] vn_axis;
  logic       vn_forward;
  logic       vn_stress;
  logic [3:0] sn_field;
  logic [1:0] sn_axis;
  logic       sn_forward;

  assign {vn_valid, vn_old, vn_code, vn_word} = velocity_next;
  assign {sn_valid, sn_old, sn_code, sn_word} = stress_next;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] unused_v_unit;
  logic       unused_v_set;
  logic [1:0] unused_v_slot;
  logic [3:0] unused_v_result;
  logic       unused_v_last;
  logic       unused_s_stress;
  logic [1:0] unused_s_unit;
  logic       unused_s_set;
  logic [1:0] unused_s_slot;
  logic [3:0] unused_s_result;
  logic       unused_s_last;
  /* verilator lint_on UNUSEDSIGNAL */

  derivative_type u_velocity_type (
    .kind    (vn_code),
    .stress  (vn_stress),
    .field   (vn_field),
    .axis    (vn_axis),
    .forward (vn_forward),
    .unit    (unused_v_unit),
    .set     (unused_v_set),
    .slot    (unused_v_slot),
    .result  (unused_v_result),
    .last    (unused_v_last)
  );

  derivative_type u_stress_type (
    .kind    (sn_code),
    .stress  (unused_s_stress),
    .field   (sn_field),
    .axis    (sn_axis),
    .forward (sn_forward),
    .unit    (unused_s_unit),
    .set     (unused_s_set),
    .slot    (unused_s_slot),
    .result  (unused_s_result),
    .last    (unused_s_last)
  );

  // Read plan of one single-macro read: the field's base address, the word's
  // address offset, and its column or row step for the edge test. Only the
  // group's own position is added in the command cycle.
  localparam logic [1:0] READ_OLD = 2'd0;
  localparam logic [1:0] READ_X = 2'd1;
  localparam logic [1:0] READ_Y = 2'd2;

  function automatic logic [23:0] read_plan(
    input logic       old,
    input logic [3:0] code,
    input logic [3:0] field,
    input logic [1:0] axis,
    input logic       forward,
    input logic [2:0] word,
    input logic [1:0] rows
  );
    logic [7:0] base;
    logic [7:0] offset;
    logic [5:0] step;
    logic [1:0] kind;
    if (old) begin
      base = {4'd0, code} * 8'd25;
      offset = '0;
      step = '0;
      kind = READ_OLD;
    end else if (axis == 2'd0) begin
      base = {4'd0, field} * 8'd25;
      step = 6'(word) - 6'd1;
      offset = 8'(signed'(step));
      kind = READ_X;
    end else begin
      base = {4'd0, field} * 8'd25;
      step = 6'(word) - 6'd4 + 6'(forward);
      offset = 8'(signed'(step)) * 8'(rows);
      kind = READ_Y;
    end
    return {base, offset, step, kind};
  endfunction

  logic       v_op_valid;
  logic       v_op_old;
  logic [2:0] v_op_word;
  logic       v_buffer;
  logic       v_forward;
  logic [7:0] v_base;
  logic [7:0] v_offset;
  logic [5:0] v_step;
  logic [1:0] v_kind;
  logic       s_op_valid;
  logic       s_op_old;
  logic [3:0] s_op_field;
  logic [2:0] s_op_word;
  logic       s_buffer;
  logic [7:0] s_base;
  logic [7:0] s_offset;
  logic [5:0] s_step;
  logic [1:0] s_kind;
  logic       depth_op;
  logic       z_stress;

  always_ff @(posedge clk) begin
    if (rst) begin
      v_op_valid <= 1'b0;
      s_op_valid <= 1'b0;
      depth_op <= 1'b0;
    end else begin
      v_op_valid <= vn_valid;
      s_op_valid <= sn_valid;
      depth_op <= depth_next;
    end
  end

  always_ff @(posedge clk) begin
    v_op_old <= vn_old;
    v_op_word <= vn_word;
    v_buffer <= vn_axis[0];
    v_forward <= vn_forward;
    z_stress <= vn_stress;
    {v_base, v_offset, v_step, v_kind} <= read_plan(vn_old, vn_code[3:0], vn_field, vn_axis, vn_forward, vn_word,
                                                    row_groups);
    s_op_old <= sn_old;
    s_op_field <= sn_code[3:0];
    s_op_word <= sn_word;
    s_buffer <= sn_axis[0];
    {s_base, s_offset, s_step, s_kind} <= read_plan(sn_old, sn_code[3:0], sn_field, sn_axis, sn_forward, sn_word,
                                                    row_groups);
  end

  // port command: address and edge test of one single-macro read
  function automatic logic [8:0] port_read(
    input logic [1:0] kind,
    input logic [7:0] base,
    input logic [7:0] offset,
    input logic [5:0] step,
    input logic       plane_valid,
    input logic [4:0] group,
    input logic [1:0] x,
    input logic [4:0] y,
    input logic [1:0] xs,
    input logic [4:0] ys
  );
    logic [7:0] address;
    logic       zero;
    logic signed [6:0] row;
    logic signed [3:0] column;
    address = base + {3'd0, group} + offset;
    column = $signed({2'b00, x}) + 4'(signed'(step));
    row = $signed({2'b00, y}) + 7'(signed'(step));
    if (kind == READ_X) begin
      zero = !plane_valid | (column < 4'sd0) | (column > $signed({2'b00, xs}));
    end else if (kind == READ_Y) begin
      zero = !plane_valid | (row < 7'sd0) | (row >= $signed({2'b00, ys}));
    end else begin
      zero = !plane_valid;
    end
    return {zero, address};
  endfunction

  logic [8:0] v_read;
  logic [8:0] s_read;

  assign v_read = port_read(v_kind, v_base, v_offset, v_step, f_v_valid, f_v_group, f_v_x, f_v_y, last_x, ny);
  assign s_read = port_read(s_kind, s_base, s_offset, s_step, f_s_valid, f_s_group, f_s_x, f_s_y, last_x, ny);

  // depth read: one word per bank, from the planes z - 4 .. z + 4 of the group's own plane
  logic [3:0] z_center;
  logic [3:0] z_first;
  logic [8:0] z_depth;
  logic [7:0] z_address;
  logic [7:0] z_macro;
  logic [7:0] z_zero;

  assign z_center = z_stress ? f_s_slot : f_v_slot;
  assign z_first = z_center - 4'd4 + {3'd0, v_forward};
  assign z_depth = z_stress ? f_s_depth : f_v_depth;
  assign z_address = v_base + {3'd0, z_stress ? f_s_group : f_v_group};

  /* verilator lint_off UNUSEDSIGNAL */
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] position;
      logic [3:0] slot;
      position = 3'(b) - z_first[2:0];
      slot = z_first + {1'b0, position};
      z_macro[b] = slot[3];
      z_zero[b] = !z_depth[{1'b0, position} + {3'd0, v_forward}];
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */

  // command stage
  logic       vc_valid;
  logic [3:0] vc_slot;
  logic [7:0] vc_address;
  logic       vc_old;
  logic       vc_buffer;
  logic [2:0] vc_word;
  logic       sc_valid;
  logic [3:0] sc_slot;
  logic [7:0] sc_address;
  logic       sc_old;
  logic       sc_buffer;
  logic [2:0] sc_word;
  logic [3:0] sc_field;
  logic       zc_valid;
  logic [7:0] zc_address;
  logic       v_command;
  logic       s_command;
  logic       z_command;

  assign v_command = frame_active & v_op_valid & !depth_op;
  assign s_command = frame_active & s_op_valid & !depth_op;
  assign z_command = frame_active & depth_op;

  always_ff @(posedge clk) begin
    if (rst) begin
      vc_valid <= 1'b0;
      sc_valid <= 1'b0;
      zc_valid <= 1'b0;
    end else begin
      vc_valid <= v_command;
      sc_valid <= s_command;
      zc_valid <= z_command;
    end
  end

  always_ff @(posedge clk) begin
    vc_address <= v_read[7:0];
    vc_slot <= f_v_slot;
    vc_old <= v_op_old;
    vc_buffer <= v_buffer;
    vc_word <= v_op_word;
    sc_address <= s_read[7:0];
    sc_slot <= f_s_slot;
    sc_old <= s_op_old;
    sc_buffer <= s_buffer;
    sc_word <= s_op_word;
    sc_field <= s_op_field;
    zc_address <= z_address;
  end

  // Macro use by the core reads is decoded ahead of the command stage and
  // registered per bank, so the grants and the bank commands start from flops.
  // A stress read wins a bank over a velocity read, and both over a depth read.
  logic [7:0]      core_bank;
  logic [7:0]      core_macro;
  logic [7:0]      core_zero;
  logic [7:0][1:0] core_access;
  logic [7:0]      core_velocity;
  logic [7:0]      core_stress;
  logic [7:0][7:0] core_address;
  logic [7:0]      next_bank;
  logic [7:0]      next_macro;
  logic [7:0]      next_zero;
  logic [7:0]      next_velocity;
  logic [7:0]      next_stress;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      next_velocity[b] = v_command & (f_v_slot[2:0] == 3'(b));
      next_stress[b] = s_command & (f_s_slot[2:0] == 3'(b));
      next_bank[b] = z_command | next_velocity[b] | next_stress[b];
      next_macro[b] = z_macro[b];
      next_zero[b] = z_zero[b];
      if (next_velocity[b]) begin
        next_macro[b] = f_v_slot[3];
        next_zero[b] = v_read[8];
      end
      if (next_stress[b]) begin
        next_macro[b] = f_s_slot[3];
        next_zero[b] = s_read[8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_bank <= '0;
      core_access <= '0;
    end else begin
      core_bank <= next_bank;
      for (int b = 0; b < 8; b++) begin
        core_access[b][0] <= next_bank[b] & !next_zero[b] & !next_macro[b];
        core_access[b][1] <= next_bank[b] & !next_zero[b] & next_macro[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    core_macro <= next_macro;
    core_zero <= next_zero;
    core_velocity <= next_velocity & ~next_stress;
    core_stress <= next_stress;
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (core_stress[b]) begin
        core_address[b] = sc_address;
      end else if (core_velocity[b]) begin
        core_address[b] = vc_address;
      end else begin
        core_address[b] = zc_address;
      end
    end
  end

  // Grants: write-back before stream writes, stream reads take what is left.
  // Each macro's share is decoded from its own bank's core use, and the grants
  // to the requesters are the OR of the shares.
  logic [7:0][1:0] write_back;
  logic [7:0][1:0] stream_write;
  logic [7:0][1:0] stream_read;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int m = 0; m < 2; m++) begin
        write_back[b][m] = wb_req & (wb_slot == {1'(m), 3'(b)}) & !core_access[b][m];
      end
      for (int m = 0; m < 2; m++) begin
        stream_write[b][m] = sw_req & (sw_slot == {1'(m), 3'(b)}) & !core_access[b][m] & (write_back[b] == '0);
        stream_read[b][m] = sr_req & (sr_slot == {1'(m), 3'(b)}) & !core_bank[b] & !write_back[b][m]
                            & !stream_write[b][m];
      end
    end
  end

  assign wb_gnt = write_back != '0;
  assign sw_gnt = stream_write != '0;
  assign sr_gnt = stream_read != '0;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write_stream[b] = stream_write[b] != '0;
      bank_read_macro[b] = core_bank[b] ? core_macro[b] : sr_slot[3];
      bank_read_zero[b] = core_bank[b] & core_zero[b];
      for (int m = 0; m < 2; m++) begin
        bank_ce[b][m] = core_access[b][m] | write_back[b][m] | stream_write[b][m] | stream_read[b][m];
        bank_we[b][m] = write_back[b][m] | stream_write[b][m];
        if (core_access[b][m]) begin
          bank_address[b][m] = core_address[b];
        end else if (write_back[b][m]) begin
          bank_address[b][m] = wb_address;
        end else if (stream_write[b][m]) begin
          bank_address[b][m] = sw_addr;
        end else begin
          bank_address[b][m] = sr_addr;
        end
      end
    end
  end

  // stream read data returns from the capture register three edges after the grant
  logic [2:0]      sr_valid_pipe;
  logic [2:0][2:0] sr_bank_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      sr_valid_pipe <= '0;
    end else begin
      sr_valid_pipe <= {sr_valid_pipe[1:0], sr_gnt};
    end
  end

  always_ff @(posedge clk) begin
    sr_bank_pipe <= {sr_bank_pipe[1:0], sr_slot[2:0]};
  end

  assign sr_rvalid = sr_valid_pipe[2];
  assign sr_bank = sr_bank_pipe[2];

  // load destinations follow the read to the capture register, and single-macro
  // reads one stage further to the read register at the hub
  logic [3:0]      v_dest_load;
  logic [3:0]      v_dest_old;
  logic [3:0]      v_dest_buffer;
  logic [3:0][2:0] v_dest_word;
  logic [2:0][2:0] v_dest_bank;
  logic [3:0]      s_dest_load;
  logic [3:0]      s_dest_old;
  logic [3:0]      s_dest_buffer;
  logic [3:0][2:0] s_dest_word;
  logic [2:0][2:0] s_dest_bank;
  logic [3:0][3:0] s_dest_field;
  logic [2:0]      z_dest_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      v_dest_load <= '0;
      v_dest_old <= '0;
      s_dest_load <= '0;
      s_dest_old <= '0;
      z_dest_load <= '0;
    end else begin
      v_dest_load <= {v_dest_load[2:0], vc_valid & !vc_old};
      v_dest_old <= {v_dest_old[2:0], vc_valid & vc_old};
      s_dest_load <= {s_dest_load[2:0], sc_valid & !sc_old};
      s_dest_old <= {s_dest_old[2:0], sc_valid & sc_old};
      z_dest_load <= {z_dest_load[1:0], zc_valid};
    end
  end

  always_ff @(posedge clk) begin
    v_dest_buffer <= {v_dest_buffer[2:0], vc_buffer};
    v_dest_word <= {v_dest_word[2:0], vc_word};
    v_dest_bank <= {v_dest_bank[1:0], vc_slot[2:0]};
    s_dest_buffer <= {s_dest_buffer[2:0], sc_buffer};
    s_dest_word <= {s_dest_word[2:0], sc_word};
    s_dest_bank <= {s_dest_bank[1:0], sc_slot[2:0]};
    s_dest_field <= {s_dest_field[2:0], sc_field};
  end

  assign velocity_bank = v_dest_bank[2];
  assign velocity_select = v_dest_load[2] | v_dest_old[2];
  assign velocity_load = v_dest_load[3];
  assign velocity_buffer = v_dest_buffer[3];
  assign velocity_word = v_dest_word[3];
  assign velocity_old_load = v_dest_old[3];
  assign stress_bank = s_dest_bank[2];
  assign stress_select = s_dest_load[2] | s_dest_old[2];
  assign stress_load = s_dest_load[3];
  assign stress_buffer = s_dest_buffer[3];
  assign stress_word = s_dest_word[3];
  assign stress_old_load = s_dest_old[3];
  assign stress_old_field = s_dest_field[3];
  assign depth_load = z_dest_load[2];

  // Consumption takes LANES cells per cycle in type order. The counter runs two
  // cycles ahead, since the decoded selects are registered here and again by
  // the tap selection.
  logic       consume_active;
  logic [7:0] consume_cycle;
  logic [7:0] consume_base;
  logic [1:0] consume_frame;
  logic       consume_start;

  assign consume_start = frame_active & (frame_cycle == consume_delay - 8'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      consume_active <= 1'b0;
      consume_cycle <= '0;
      consume_base <= '0;
    end else if (consume_start) begin
      consume_active <= 1'b1;
      consume_cycle <= '0;
      consume_base <= '0;
    end else if (consume_active) begin
      consume_cycle <= consume_cycle + 8'd1;
      consume_base <= consume_base + 8'(LANES);
      consume_active <= consume_cycle != 8'(CONSUME_CYCLES - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (consume_start) begin
      consume_frame <= frame_id;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] position;
    logic       stress;
    logic [1:0] axis;
    logic       forward;
    logic [2:0] bank;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] unused_field;
    logic [1:0] unused_unit;
    logic       unused_set;
    logic [1:0] unused_slot;
    logic [3:0] unused_result;
    logic       unused_last;
    /* verilator lint_on UNUSEDSIGNAL */

    assign position = consume_base + 8'(lane);

    derivative_type u_type (
      .kind    (position[7:3]),
      .stress  (stress),
      .field   (unused_field),
      .axis    (axis),
      .forward (forward),
      .unit    (unused_unit),
      .set     (unused_set),
      .slot    (unused_slot),
      .result  (unused_result),
      .last    (unused_last)
    );

    assign bank = stress ? stress_slot[consume_frame][2:0] : velocity_slot[consume_frame][2:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= consume_active;
      end
    end

    always_ff @(posedge clk) begin
      lane_axis[lane] <= axis;
      lane_tag[lane] <= {consume_frame, position[7:3], position[2:0]};
      lane_cell[lane] <= position[2:0];
      lane_offset[lane] <= {1'b0, position[2:0]} + {3'd0, forward};
      lane_rotate[lane] <= bank + 3'd4 + {2'd0, forward};
      lane_kind[lane] <= {axis == 2'd2, axis == 2'd1, axis == 2'd0};
      lane_stress[lane] <= stress;
    end
  end

  // one access per macro and cycle
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      for (int b = 0; b < 8; b++) begin
        for (int m = 0; m < 2; m++) begin
          assert (!(core_access[b][m] && ((wb_gnt && wb_slot == {1'(m), 3'(b)})
                  || (sw_gnt && sw_slot == {1'(m), 3'(b)}) || (sr_gnt && sr_slot == {1'(m), 3'(b)}))))
            else $error("tile_ctrl: two accesses to window macro %0d in one cycle", 8 * m + b);
        end
      end
    end
  end

  // a stream write goes only to the plane being taken in, whose slot holds no older plane
  always_ff @(posedge clk) begin
    assert (!checks_armed || rst || !(sw_gnt && (sw_slot != taken_slot || !slot_busy[sw_slot] || !slot_valid[sw_slot])))
      else $error("tile_ctrl: stream write to slot %0d that is not the input plane", sw_slot);
    assert (!checks_armed || rst || !(active && in_take && slot_busy[in_plane[3:0]]))
      else $error("tile_ctrl: plane granted into slot %0d before its last read", in_plane[3:0]);
    assert (!checks_armed || rst || !(active && in_take && index_busy[in_index_slot]))
      else $error("tile_ctrl: index slot %0d granted before its last read", in_index_slot);
  end

  // stress reads plane z + 4 of a group only after velocity wrote it back:
  // velocity groups written per slot, in group order
  logic [15:0][4:0] velocity_written;
  logic [4:0]       depth_read_group;
  logic [3:0]       depth_read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      velocity_written <= '0;
    end else begin
      if (wb_gnt && wb_velocity_last) begin
        velocity_written[wb_slot] <= velocity_written[wb_slot] + 5'd1;
      end
      if (in_take) begin
        velocity_written[in_slot] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    depth_read_slot <= f_s_slot + 4'd4;
    depth_read_group <= f_s_group;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      for (int b = 0; b < 8; b++) begin
        assert (!(zc_valid && b == 32'(depth_read_slot[2:0]) && core_macro[b] == depth_read_slot[3] && !core_zero[b]
                  && zc_address < 8'd75 && velocity_written[depth_read_slot] <= depth_read_group))
          else $error("tile_ctrl: stress read velocity of slot %0d group %0d before its write-back",
                      depth_read_slot, depth_read_group);
      end
    end
  end

  // no word of the input plane is read before it is written: a record of the
  // stream writes into the slot taken last, kept apart from the sequencer's own state
  logic [255:0] input_written;
  logic [3:0]   input_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_written <= '0;
      input_slot <= '0;
    end else if (in_take) begin
      input_written <= '0;
      input_slot <= in_slot;
    end else if (sw_gnt) begin
      input_written[sw_addr] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      for (int b = 0; b < 8; b++) begin
        for (int m = 0; m < 2; m++) begin
          assert (!(core_access[b][m] && {1'(m), 3'(b)} == input_slot && !input_written[core_address[b]]))
            else $error("tile_ctrl: read of input word %0d in slot %0d before it is written", core_address[b], input_slot);
        end
      end
    end
  end

endmodule
