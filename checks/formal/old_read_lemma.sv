module old_read_lemma (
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

  core_unit #(.MUTANT(1'b0)) u_orig (.*);

  logic initialized = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      initialized <= 1'b1;
    end
  end

  `define CTRL u_orig.g_unit.u_ctrl

  always_comb begin
    if (!initialized) begin
      assume (rst);
    end
  end

  always_comb begin
    if (initialized && `CTRL.frame_active && `CTRL.v_op_valid && `CTRL.v_op_old && !`CTRL.depth_op && `CTRL.f_v_valid) begin
      assert (`CTRL.f_v_y < `CTRL.ny);
    end
  end

  `define REGS `CTRL.u_regs
  `define OUT u_orig.g_unit.u_stream_out

  logic [4:0] pending_starts;
  logic [4:0] slot_tokens;
  logic [4:0] pipe_tokens;
  logic [4:0] buffer_tokens;
  logic [4:0] tokens;
  logic [4:0] upstream_tokens;
  logic [3:0] held;
  logic [4:0] valid_planes;
  logic [4:0] taken_position;
  logic       valid_after_taken;
  logic [4:0] invalid_span;
  logic       valid_in_span;
  logic [7:0] plane_gap;
  logic       stress_ending;
  logic       velocity_advanced;

  assign taken_position = 5'(4'(`CTRL.taken_slot - `CTRL.out_plane[3:0]));
  assign plane_gap = 8'(16'(`CTRL.v_plane - `CTRL.s_plane));
  assign stress_ending = `CTRL.frame_active && `CTRL.f_s_final;
  assign velocity_advanced = `CTRL.f_v_group == `CTRL.last_group;
  assign invalid_span = 5'(`CTRL.in_lead) - `CTRL.out_lead;

  assign held = `OUT.written - `OUT.popped;

  always_comb begin
    pending_starts = 5'(2'(`REGS.start_count - `CTRL.starts_taken));
    slot_tokens = '0;
    for (int i = 0; i < 16; i++) begin
      if ((5'(4'(4'(i) - `CTRL.out_plane[3:0])) < `CTRL.out_lead) && `CTRL.slot_valid[i] && `CTRL.slot_last[i]) begin
        slot_tokens = slot_tokens + 5'd1;
      end
    end
    valid_planes = '0;
    for (int i = 0; i < 16; i++) begin
      if ((5'(4'(4'(i) - `CTRL.out_plane[3:0])) < `CTRL.out_lead) && `CTRL.slot_valid[i]) begin
        valid_planes = valid_planes + 5'd1;
      end
    end
    valid_after_taken = 1'b0;
    valid_in_span = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if ((5'(4'(4'(i) - `CTRL.out_plane[3:0])) < `CTRL.out_lead) && `CTRL.slot_valid[i]
          && (5'(4'(4'(i) - `CTRL.out_plane[3:0])) > taken_position)) begin
        valid_after_taken = 1'b1;
      end
      if ((5'(4'(4'(i) - `CTRL.v_plane[3:0])) < invalid_span) && `CTRL.slot_valid[i]) begin
        valid_in_span = 1'b1;
      end
    end
    pipe_tokens = 5'(`OUT.tag_pass_pipe[0]) + 5'(`OUT.tag_pass_pipe[1]) + 5'(`OUT.tag_pass_pipe[2]);
    buffer_tokens = '0;
    for (int e = 0; e < 8; e++) begin
      if ((4'(3'(3'(e) - `OUT.popped[2:0])) < held) && `OUT.tag_pass[e]) begin
        buffer_tokens = buffer_tokens + 5'd1;
      end
    end
    upstream_tokens = pending_starts + 5'(`CTRL.active && !`CTRL.left_zero) + slot_tokens
                      + 5'(`OUT.busy && `OUT.plane_pass_final) + pipe_tokens;
    tokens = pending_starts + 5'(`CTRL.active && !`CTRL.left_zero) + slot_tokens
             + 5'(`OUT.busy && `OUT.plane_pass_final) + pipe_tokens + buffer_tokens
             + 5'(`OUT.valid_q && `OUT.beat_pass_final) + 5'(`OUT.pass_done);
  end

  // One token stands for each started pass that the registers still count:
  // a start not yet taken, the pass being taken, the last plane of a pass in
  // the ring or in stream out, and its last beat up to the done pulse.
  always_comb begin
    if (initialized && !rst) begin
      assert (`REGS.outstanding <= 2'd2);
      assert (5'(`REGS.outstanding) == tokens);

      // read buffer
      assert (`CTRL.freeze_control == `CTRL.freeze_stream_out);
      assert (`CTRL.freeze_control == `CTRL.freeze_stream_in);
      assert (`CTRL.active || `CTRL.left_zero);
      assert (held <= 4'd8);
      assert (4'(`OUT.issued + 4'(`OUT.granted))
              == 4'(`OUT.written + 4'(`CTRL.sr_valid_pipe[0]) + 4'(`CTRL.sr_valid_pipe[1]) + 4'(`CTRL.sr_valid_pipe[2])));
      assert (`OUT.reserved <= 4'd8);
      assert (!`OUT.room_hold || (`OUT.reserved <= 4'd5));
      assert (!`OUT.room_grant || (`OUT.reserved <= 4'd4));
      assert (!`OUT.sr_req || (`OUT.reserved <= 4'd5));

      // ring and output queue
      assert (16'(`CTRL.in_plane - `CTRL.out_plane) == 16'(`CTRL.out_lead));
      if (`CTRL.active) begin
        assert (16'(`CTRL.in_plane - `CTRL.v_plane) == 16'(`CTRL.in_lead));
        assert ((`CTRL.in_lead >= 3'd4) && (`CTRL.in_lead <= 3'd6));
      end
      assert (`CTRL.live == valid_planes + 5'(`CTRL.out_count));
      assert (`CTRL.active || (`CTRL.live == 5'd0));
      assert (`CTRL.out_count <= 2'd2);
      assert (3'(`OUT.busy) + 3'(`OUT.tag_last_pipe[0]) + 3'(`OUT.tag_last_pipe[1]) + 3'(`OUT.tag_last_pipe[2])
              + 3'(`OUT.so_read_done) == 3'(`CTRL.out_count));
      assert (`CTRL.out_lead + 5'(`CTRL.out_count) <= 5'd16);
      for (int k = 0; k < 2; k++) begin
        if (2'(k) < `CTRL.out_count) begin
          assert (`CTRL.slot_valid[`CTRL.out_queue[k]] && `CTRL.slot_busy[`CTRL.out_queue[k]]);
          assert (5'(4'(`CTRL.out_queue[k] - `CTRL.out_plane[3:0])) >= `CTRL.out_lead);
        end
      end
      if (`CTRL.out_count == 2'd2) begin
        assert (`CTRL.out_queue[0] != `CTRL.out_queue[1]);
      end
      for (int i = 0; i < 3; i++) begin
        assert (!`OUT.tag_last_pipe[i] || `CTRL.sr_valid_pipe[i]);
      end
      assert (!`OUT.sr_req || `OUT.busy);
      assert (!`OUT.word_final || (`OUT.busy && (`OUT.read_field == 4'd8) && `OUT.group_final));
      assert (`OUT.beat_select == 16'(1) << {`OUT.popped[2:0], `OUT.half});
      assert (!`OUT.half || (held != 4'd0));
      assert (!`OUT.beat_pass_final || (`OUT.valid_q && `OUT.plane_out_tlast));
      for (int i = 0; i < 16; i++) begin
        if (5'(4'(4'(i) - `CTRL.out_plane[3:0])) < `CTRL.out_lead) begin
          assert (`CTRL.slot_busy[i]);
        end
      end
      for (int i = 0; i < 3; i++) begin
        assert (!`OUT.tag_pass_pipe[i] || `OUT.tag_last_pipe[i]);
      end
      for (int e = 0; e < 8; e++) begin
        if ((4'(3'(3'(e) - `OUT.popped[2:0])) < held) && `OUT.tag_pass[e]) begin
          assert (`OUT.tag_last[e]);
        end
      end

      // size registers
      assert ((`REGS.groups != 5'd0) && (`REGS.row_groups != 2'd0));

      // last take
      if (valid_planes != 5'd0) begin
        assert (taken_position < `CTRL.out_lead);
        assert (`CTRL.slot_valid[`CTRL.taken_slot]);
        assert (!valid_after_taken);
      end
      if (`CTRL.left_zero && (taken_position < `CTRL.out_lead) && `CTRL.slot_valid[`CTRL.taken_slot]) begin
        assert (`CTRL.slot_last[`CTRL.taken_slot]);
      end

      // The registers go idle on the done pulse, while the frozen sequencer
      // can still count the last plane read. It goes idle at the next edge,
      // before a write can reach NY, because the beat that raised the pulse
      // also set ready_q and so enables the next two control edges.
      if (`CTRL.active && !`CTRL.used) begin
        assert (pending_starts != 5'd0);
      end
      assert (!`OUT.half || `OUT.valid_q);
`ifndef WITHOUT_IDLE_EDGE
      if (`CTRL.active && (`REGS.outstanding == 2'd0)) begin
        assert ((`CTRL.live == 5'd0) && `CTRL.left_zero && `CTRL.used && `CTRL.freeze_control);
      end
`endif
      if ((upstream_tokens == 5'd0) && `OUT.pass_done && !`OUT.beat_pass_final && (buffer_tokens == 5'd0)) begin
        assert (`CTRL.ready_q);
        assert ((`CTRL.live == 5'd0) || ((`CTRL.live == 5'd1) && `CTRL.so_read_done && `CTRL.freeze_control));
      end
      if ((upstream_tokens == 5'd0) && (buffer_tokens == 5'd0) && `OUT.valid_q && `OUT.beat_pass_final) begin
        assert ((`CTRL.live == 5'd0)
                || ((`CTRL.live == 5'd1) && `CTRL.so_read_done && (`CTRL.ready_q || `CTRL.freeze_control)));
      end
      if ((upstream_tokens == 5'd0) && (buffer_tokens != 5'd0)) begin
        assert ((`CTRL.live == 5'd0) || ((`CTRL.live == 5'd1) && `CTRL.so_read_done));
      end
      if (`OUT.busy && !`OUT.plane_pass_final) begin
        assert ((slot_tokens != 5'd0) || (`CTRL.active && !`CTRL.left_zero));
      end
      for (int i = 0; i < 3; i++) begin
        if (`OUT.tag_last_pipe[i] && !`OUT.tag_pass_pipe[i]) begin
          assert ((slot_tokens != 5'd0) || (`CTRL.active && !`CTRL.left_zero) || (`OUT.busy && `OUT.plane_pass_final)
                  || ((i > 0) && `OUT.tag_pass_pipe[0]) || ((i > 1) && `OUT.tag_pass_pipe[1]));
        end
      end
      if (`OUT.so_read_done) begin
        if (!`OUT.tag_pass[`OUT.written[2:0] - 3'd1]) begin
          assert ((slot_tokens != 5'd0) || (`CTRL.active && !`CTRL.left_zero) || (`OUT.busy && `OUT.plane_pass_final)
                  || (pipe_tokens != 5'd0));
        end
      end

      // sequencer positions
      if (`CTRL.active) begin
        assert (`CTRL.v_x <= `CTRL.last_x);
        assert (`CTRL.v_group <= `CTRL.last_group);
        assert (7'(`CTRL.v_group) == 7'(`CTRL.v_y) * 7'(`CTRL.row_groups) + 7'(`CTRL.v_x));
        assert (`CTRL.s_group <= `CTRL.last_group);
        assert (`CTRL.s_hold <= `CTRL.stress_lag);
        assert ((`CTRL.s_hold == 3'd0) || (`CTRL.s_group == 5'd0));
        assert ((plane_gap >= 8'd4) && (plane_gap <= 8'd7));
        assert (plane_gap * 8'(`REGS.groups) + 8'(`CTRL.v_group)
                == 8'd4 * 8'(`REGS.groups) + 8'(`CTRL.stress_lag) - 8'(`CTRL.s_hold) + 8'(`CTRL.s_group));
        assert (signed'(8'(signed'(`CTRL.done_lead)) + plane_gap + 8'(stress_ending))
                <= signed'(8'(`CTRL.out_lead) - 8'(`CTRL.in_lead)));
        if (`CTRL.out_lead < 5'(`CTRL.in_lead)) begin
          assert (!valid_in_span);
        end
      end

      // velocity frame
      if (`CTRL.frame_active && `CTRL.f_v_valid) begin
        assert (`CTRL.active);
        assert (`CTRL.slot_valid[`CTRL.f_v_slot]);
        assert (`CTRL.f_v_slot == `CTRL.v_plane[3:0] - 4'(velocity_advanced));
        assert (`CTRL.out_lead >= 5'(`CTRL.in_lead) + 5'(velocity_advanced));
        assert (`CTRL.f_v_x <= `CTRL.last_x);
        assert (`CTRL.f_v_group <= `CTRL.last_group);
        assert (7'(`CTRL.f_v_group) == 7'(`CTRL.f_v_y) * 7'(`CTRL.row_groups) + 7'(`CTRL.f_v_x));
      end

      // a real velocity frame keeps a token, so NY holds its value of the start
      if (`REGS.busy) begin
        assert (`REGS.groups == `REGS.groups_next);
        assert (`REGS.row_groups == `REGS.rows_next);
        assert (`REGS.size_legal);
      end
    end
  end

endmodule
