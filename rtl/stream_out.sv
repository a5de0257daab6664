module stream_out #(
  parameter int SR_LATENCY = 3
) (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst,
  input  logic         send_reset_n,
  input  logic [4:0]   groups,
  input  logic         so_req,
  input  logic [3:0]   so_slot,
  input  logic         so_last,
  output logic         so_take,
  output logic         so_read_done,
  output logic         sr_req,
  output logic [3:0]   sr_slot,
  output logic [7:0]   sr_addr,
  input  logic         sr_gnt,
  input  logic         sr_rvalid,
  input  logic [127:0] sr_rdata,
  output logic [63:0]  plane_out_tdata,
  output logic         plane_out_tvalid,
  input  logic         plane_out_tready,
  output logic         plane_out_tlast,
  output logic         out_idle,
  output logic         pass_done
);

  localparam int DEPTH = 8;
  localparam int FREEZE_SLACK = 2;
  localparam logic [3:0] HOLD_LIMIT = 4'(DEPTH - 1 - FREEZE_SLACK);
  localparam logic [3:0] GRANT_LIMIT = 4'(DEPTH - 2 - FREEZE_SLACK);

  // word counts, modulo 16
  // issued counts the grants before the last gated edge and granted is the
  // grant at that edge, so no count adds the late grant.
  logic [3:0] issued;
  logic       granted;
  logic [3:0] written;
  logic [3:0] popped;
  logic [3:0] reserved;

  // A word holds its buffer entry from its read grant until its second beat
  // leaves the entry, so a freeze can never overflow the buffer.
  assign reserved = issued + 4'(granted) - popped;

  // plane take
  logic       busy;
  logic       plane_pass_final;
  logic [4:0] read_group;
  logic [3:0] read_field;
  logic       grant;
  logic       word_final;
  logic       group_final;
  logic       words_left;

  assign so_take = so_req & !busy;
  assign grant = sr_req & sr_gnt;
  assign words_left = so_take | (busy & !(grant & word_final));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (so_take) begin
      busy <= 1'b1;
    end else if (grant & word_final) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sr_slot <= '0;
      plane_pass_final <= 1'b0;
    end else if (so_take) begin
      sr_slot <= so_slot;
      plane_pass_final <= so_last;
    end
  end

  // read requests, group by group
  // word_final and group_final are kept beside the field and group counts,
  // to keep the compares off the grant paths.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_group <= '0;
      read_field <= '0;
      sr_addr <= '0;
      word_final <= 1'b0;
      group_final <= 1'b0;
    end else if (so_take) begin
      read_group <= '0;
      read_field <= '0;
      sr_addr <= '0;
      word_final <= 1'b0;
      group_final <= groups == 5'd1;
    end else if (grant) begin
      if (read_field == 4'd8) begin
        read_field <= '0;
        read_group <= read_group + 5'd1;
        sr_addr <= {3'd0, read_group + 5'd1};
        word_final <= 1'b0;
        group_final <= read_group + 5'd2 == groups;
      end else begin
        read_field <= read_field + 4'd1;
        sr_addr <= sr_addr + 8'd25;
        word_final <= (read_field == 4'd7) & group_final;
      end
    end
  end

  // buffer room, one gated edge ahead
  // The flags take popped as it was at the edge before, which can only
  // understate the room.
  logic room_hold;
  logic room_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      room_hold <= 1'b1;
      room_grant <= 1'b1;
    end else if (grant) begin
      room_hold <= reserved <= HOLD_LIMIT - 4'd1;
      room_grant <= reserved <= GRANT_LIMIT - 4'd1;
    end else begin
      room_hold <= reserved <= HOLD_LIMIT;
      room_grant <= reserved <= GRANT_LIMIT;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sr_req <= 1'b0;
    end else if (!sr_req | sr_gnt) begin
      sr_req <= words_left & (grant ? room_grant : room_hold);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
      granted <= 1'b0;
    end else begin
      issued <= issued + 4'(granted);
      granted <= grant;
    end
  end

  // word tags, carried to the read data
  logic [SR_LATENCY-1:0] tag_last_pipe;
  logic [SR_LATENCY-1:0] tag_pass_pipe;
  logic                  word_last;
  logic                  word_pass;

  assign word_last = tag_last_pipe[SR_LATENCY-1];
  assign word_pass = tag_pass_pipe[SR_LATENCY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_last_pipe <= '0;
      tag_pass_pipe <= '0;
    end else begin
      tag_last_pipe <= SR_LATENCY'({tag_last_pipe, grant & word_final});
      tag_pass_pipe <= SR_LATENCY'({tag_pass_pipe, grant & word_final & plane_pass_final});
    end
  end

  // read data into the buffer
  logic [127:0]     buffer [DEPTH];
  logic [DEPTH-1:0] tag_last;
  logic [DEPTH-1:0] tag_pass;

  always_ff @(posedge clk) begin
    if (sr_rvalid) begin
      buffer[written[2:0]] <= sr_rdata;
      tag_last[written[2:0]] <= word_last;
      tag_pass[written[2:0]] <= word_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
      so_read_done <= 1'b0;
    end else begin
      so_read_done <= sr_rvalid & word_last;
      if (sr_rvalid) begin
        written <= written + 4'd1;
      end
    end
  end

  // transmitter, on the free clock
  // plane_out_tready passes one gate, send, on its way to the enables of the
  // output registers. Everything those registers load is ready before the
  // edge, and the next beat is picked from the buffer by a one-hot select
  // that advances with popped and half.
  logic                   available;
  logic                   send;
  logic                   half;
  logic                   beat_pass_final;
  logic                   valid_q;
  logic [2*DEPTH-1:0]     beat_select;
  logic [63:0]            next_beat;
  logic                   next_last;
  logic                   next_pass;
  logic                   pass_ending;

  assign available = written != popped;
  assign send = plane_out_tready | !valid_q;
  assign out_idle = !available & !valid_q;

  always_comb begin
    next_beat = '0;
    next_last = 1'b0;
    next_pass = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      next_beat = next_beat | ({64{beat_select[2 * entry]}} & buffer[entry][63:0]);
      next_beat = next_beat | ({64{beat_select[2 * entry + 1]}} & buffer[entry][127:64]);
      next_last = next_last | (beat_select[2 * entry + 1] & tag_last[entry]);
      next_pass = next_pass | (beat_select[2 * entry + 1] & tag_pass[entry]);
    end
  end

  always_ff @(posedge clk_free) begin
    if (send) begin
      plane_out_tdata <= next_beat;
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      valid_q <= 1'b0;
      plane_out_tlast <= 1'b0;
      beat_pass_final <= 1'b0;
      half <= 1'b0;
      popped <= '0;
      beat_select <= (2 * DEPTH)'(1);
    end else if (send) begin
      valid_q <= available;
      plane_out_tlast <= available & next_last;
      beat_pass_final <= available & next_pass;
      half <= half ^ available;
      popped <= popped + 4'(half & available);
      if (available) begin
        beat_select <= {beat_select[2*DEPTH-2:0], beat_select[2*DEPTH-1]};
      end
    end
  end

  // The valid pin is gated by a copy of the core reset synchronizer's last
  // stage, placed by the pin, so that the gate is not a leaf of the core reset
  // tree. It enters and leaves reset on the same edges as rst.
  assign plane_out_tvalid = valid_q & send_reset_n;

  assign pass_ending = valid_q & plane_out_tlast & beat_pass_final;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= plane_out_tready & pass_ending;
    end
  end

`ifndef SYNTHESIS
  // bank latency check: the word granted at a gated edge is sampled on
  // sr_rvalid at the SR_LATENCY-th gated edge after it
  logic [SR_LATENCY-1:0] grant_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_history <= '0;
    end else begin
      grant_history <= SR_LATENCY'({grant_history, grant});
    end
  end

  // checks start after an edge seen in reset, since a random start leaves rst unknown before it
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst && sr_rvalid != grant_history[SR_LATENCY-1]) begin
      $error("stream_out: sr_rvalid does not follow a grant by SR_LATENCY edges");
    end
  end
`endif

endmodule
