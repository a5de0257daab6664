module stream_in #(
  parameter int DEPTH = 20
) (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst,
  input  logic         run_next,
  input  logic [63:0]  plane_in_tdata,
  input  logic         plane_in_tvalid,
  input  logic         plane_in_tlast,
  output logic         plane_in_tready,
  input  logic [4:0]   groups,
  input  logic [15:0]  nz,
  input  logic [1:0]   start_count,
  output logic         beat_waiting,
  input  logic         in_grant,
  input  logic [3:0]   in_slot,
  input  logic [7:0]   in_index_base,
  output logic         in_take,
  output logic [4:0]   in_groups_done,
  output logic         in_plane_done,
  output logic         sw_req,
  output logic [3:0]   sw_slot,
  output logic [7:0]   sw_addr,
  output logic [127:0] sw_data,
  input  logic         sw_gnt,
  output logic         iw_req,
  output logic [7:0]   iw_addr,
  output logic [47:0]  iw_data,
  input  logic         iw_gnt,
  output logic         stream_error
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [4:0] INDEX_BEAT = 5'd18;

  logic                 accept;
  logic                 pop;
  logic [COUNT_W-1:0]   fifo_count;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [4:0]           last_group;

  // rst rises just after an edge and the ready register clears only at the
  // next one, so ready is masked to keep a beat from being taken at that edge.
  logic ready_q;

  assign plane_in_tready = ready_q & !rst;
  assign last_group = groups - 5'd1;

  // pin registers
  // Every input pin drives only a register, which takes the pins on each
  // gated edge. A transfer needs tready, which is high only before a gated
  // edge, so the registers see every transfer, and the copy of tready marks
  // the beat they hold as taken.
  logic [63:0] beat_data;
  logic        beat_valid;
  logic        beat_last;
  logic        beat_open;

  always_ff @(posedge clk) begin
    beat_data <= plane_in_tdata;
    beat_valid <= plane_in_tvalid;
    beat_last <= plane_in_tlast;
    beat_open <= plane_in_tready;
  end

  assign accept = beat_valid & beat_open;

  // position of the next beat to enter the buffer
  logic [4:0]  accept_beat;
  logic [4:0]  accept_group;
  logic [15:0] accept_plane;
  logic [1:0]  passes_accepted;
  logic        beat_final;
  logic        group_final;
  logic        plane_final;
  logic        pass_final;

  assign beat_final = accept_beat == INDEX_BEAT;
  assign group_final = accept_group == last_group;
  assign pass_final = beat_final & group_final & plane_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_beat <= '0;
      accept_group <= '0;
      accept_plane <= '0;
      passes_accepted <= '0;
    end else if (accept) begin
      if (!beat_final) begin
        accept_beat <= accept_beat + 5'd1;
      end else begin
        accept_beat <= '0;
        if (!group_final) begin
          accept_group <= accept_group + 5'd1;
        end else begin
          accept_group <= '0;
          if (!plane_final) begin
            accept_plane <= accept_plane + 16'd1;
          end else begin
            accept_plane <= '0;
            passes_accepted <= passes_accepted + 2'd1;
          end
        end
      end
    end
  end

  // The last-plane flag is registered, and so is nz - 1, to keep the 16-bit
  // compare off the count paths. The flag lags a change of the plane count or
  // of nz by two gated edges, which is safe because it is first used at least
  // 16 taken beats after either changes.
  logic [15:0] last_plane;

  always_ff @(posedge clk) begin
    last_plane <= nz - 16'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      plane_final <= 1'b0;
    end else begin
      plane_final <= accept_plane == last_plane;
    end
  end

  // ready for the next edge
  // Neither limit can see a transfer at the current edge, so both count one
  // whenever tready is high. Beats held are the buffer's and the pin
  // register's; a beat taken now and one taken at the next edge must fit,
  // and both must still be owed to a started pass.
  logic [4:0]         beats_ahead;
  logic [COUNT_W:0]   beats_held;
  logic               pending;
  logic               pending_one;
  logic               room;
  logic               more;

  assign beats_ahead = accept_beat + 5'(accept) + 5'(ready_q);
  assign beats_held = (COUNT_W + 1)'(fifo_count) + (COUNT_W + 1)'(accept) + (COUNT_W + 1)'(ready_q);
  assign pending = start_count != passes_accepted;
  assign pending_one = start_count == passes_accepted + 2'd1;
  assign room = beats_held <= (COUNT_W + 1)'(DEPTH - 1);
  assign more = pending & !(pending_one & group_final & plane_final & (beats_ahead > INDEX_BEAT));

  always_ff @(posedge clk_free) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= run_next & room & more;
    end
  end

  // tlast check
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_error <= 1'b0;
    end else begin
      stream_error <= accept & (beat_last != (beat_final & group_final));
    end
  end

  // beat buffer
  // The free entry at the write pointer takes the pin register on every edge,
  // and only a taken beat moves the pointer.
  logic [63:0] fifo [DEPTH];
  logic        fifo_full;
  logic [63:0] head;

  assign fifo_full = fifo_count == COUNT_W'(DEPTH);

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        head = fifo[i];
      end
    end
  end

  assign beat_waiting = fifo_count != '0;

  always_ff @(posedge clk) begin
    if (!fifo_full) begin
      fifo[write_pointer] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (accept) begin
      if (write_pointer == POINTER_W'(DEPTH - 1)) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (pop) begin
      if (read_pointer == POINTER_W'(DEPTH - 1)) begin
        read_pointer <= '0;
      end else begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
    end else if (accept & !pop) begin
      fifo_count <= fifo_count + 1'b1;
    end else if (pop & !accept) begin
      fifo_count <= fifo_count - 1'b1;
    end
  end

  // plane take
  logic active;
  logic drained;

  assign in_take = in_grant & !active & beat_waiting;

  // pop and word assembly
  logic [4:0] pop_beat;
  logic [4:0] pop_group;
  logic [7:0] word_addr;
  logic [7:0] index_addr;
  logic       sw_free;
  logic       iw_free;
  logic       pop_index;
  logic       pop_high;

  assign sw_free = !sw_req | sw_gnt;
  assign iw_free = !iw_req | iw_gnt;
  assign pop_index = pop_beat == INDEX_BEAT;
  assign pop_high = pop_beat[0];
  assign pop = active & !drained & beat_waiting & sw_free & (iw_free | !pop_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_beat <= '0;
      pop_group <= '0;
      drained <= 1'b0;
      word_addr <= '0;
      index_addr <= '0;
      sw_slot <= '0;
    end else if (in_take) begin
      pop_beat <= '0;
      pop_group <= '0;
      drained <= 1'b0;
      word_addr <= '0;
      index_addr <= in_index_base;
      sw_slot <= in_slot;
    end else if (pop) begin
      if (pop_index) begin
        pop_beat <= '0;
        pop_group <= pop_group + 5'd1;
        drained <= pop_group == last_group;
        index_addr <= index_addr + 8'd1;
      end else begin
        pop_beat <= pop_beat + 5'd1;
      end
      if (pop_beat == 5'd17) begin
        word_addr <= {3'd0, pop_group + 5'd1};
      end else if (pop_high) begin
        word_addr <= word_addr + 8'd25;
      end
    end
  end

  // word write request
  always_ff @(posedge clk) begin
    if (pop & !pop_index & !pop_high) begin
      sw_data[63:0] <= head;
    end
    if (pop & pop_high) begin
      sw_data[127:64] <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sw_req <= 1'b0;
      sw_addr <= '0;
    end else if (pop & pop_high) begin
      sw_req <= 1'b1;
      sw_addr <= word_addr;
    end else if (sw_gnt) begin
      sw_req <= 1'b0;
    end
  end

  // index write request
  always_ff @(posedge clk) begin
    if (pop & pop_index) begin
      iw_data <= head[47:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      iw_req <= 1'b0;
      iw_addr <= '0;
    end else if (pop & pop_index) begin
      iw_req <= 1'b1;
      iw_addr <= index_addr;
    end else if (iw_gnt) begin
      iw_req <= 1'b0;
    end
  end

  // groups written
  // The index word of a group is requested only after the group's last word
  // is written, so its grant completes the group.
  logic index_written;

  assign index_written = iw_req & iw_gnt;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      in_groups_done <= '0;
      in_plane_done <= 1'b0;
    end else begin
      in_plane_done <= 1'b0;
      if (in_take) begin
        active <= 1'b1;
        in_groups_done <= '0;
      end else if (index_written) begin
        in_groups_done <= in_groups_done + 5'd1;
        if (in_groups_done == last_group) begin
          active <= 1'b0;
          in_plane_done <= 1'b1;
        end
      end
    end
  end

endmodule
