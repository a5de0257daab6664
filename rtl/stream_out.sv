module stream_out #(
  parameter int SR_LATENCY = 3
) (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst,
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

  // word counts, modulo 16
  logic [3:0] issued;
  logic [3:0] written;
  logic [3:0] popped;
  logic [3:0] reserved;
  logic       room_hold;
  logic       room_grant;

  // A word holds its buffer entry from its read grant until its second beat
  // leaves the entry, so a freeze can never overflow the buffer.
  assign reserved = issued - popped;
  assign room_hold = reserved <= 4'(DEPTH - 1 - FREEZE_SLACK);
  assign room_grant = reserved <= 4'(DEPTH - 2 - FREEZE_SLACK);

  // plane take
  logic       busy;
  logic       plane_pass_final;
  logic [4:0] read_group;
  logic [3:0] read_field;
  logic       grant;
  logic       word_final;
  logic       words_left;

  assign so_take = so_req & !busy;
  assign grant = sr_req & sr_gnt;
  assign word_final = (read_field == 4'd8) & (read_group == groups - 5'd1);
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
  always_ff @(posedge clk) begin
    if (rst) begin
      read_group <= '0;
      read_field <= '0;
      sr_addr <= '0;
    end else if (so_take) begin
      read_group <= '0;
      read_field <= '0;
      sr_addr <= '0;
    end else if (grant) begin
      if (read_field == 4'd8) begin
        read_field <= '0;
        read_group <= read_group + 5'd1;
        sr_addr <= {3'd0, read_group + 5'd1};
      end else begin
        read_field <= read_field + 4'd1;
        sr_addr <= sr_addr + 8'd25;
      end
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
    end else if (grant) begin
      issued <= issued + 4'd1;
    end
  end

  // word tags, by buffer entry
  logic [DEPTH-1:0] tag_last;
  logic [DEPTH-1:0] tag_pass;

  always_ff @(posedge clk) begin
    if (grant) begin
      tag_last[issued[2:0]] <= word_final;
      tag_pass[issued[2:0]] <= word_final & plane_pass_final;
    end
  end

  // read data into the buffer
  logic [127:0] buffer [DEPTH];

  always_ff @(posedge clk) begin
    if (sr_rvalid) begin
      buffer[written[2:0]] <= sr_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
      so_read_done <= 1'b0;
    end else begin
      so_read_done <= sr_rvalid & tag_last[written[2:0]];
      if (sr_rvalid) begin
        written <= written + 4'd1;
      end
    end
  end

  // transmitter, on the free clock
  logic         available;
  logic         half;
  logic         load;
  logic         beat_pass_final;
  logic         valid_q;
  logic [127:0] head;

  assign available = written != popped;
  assign head = buffer[popped[2:0]];
  assign load = available & (!valid_q | plane_out_tready);
  assign out_idle = !available & !valid_q;

  // The reset synchronizer asserts rst without a clock edge, so valid is
  // masked to keep a beat from being sent in the edge after.
  assign plane_out_tvalid = valid_q & !rst;

  always_ff @(posedge clk_free) begin
    if (load) begin
      plane_out_tdata <= half ? head[127:64] : head[63:0];
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      valid_q <= 1'b0;
      plane_out_tlast <= 1'b0;
      beat_pass_final <= 1'b0;
      half <= 1'b0;
      popped <= '0;
    end else if (load) begin
      valid_q <= 1'b1;
      plane_out_tlast <= half & tag_last[popped[2:0]];
      beat_pass_final <= half & tag_pass[popped[2:0]];
      half <= !half;
      if (half) begin
        popped <= popped + 4'd1;
      end
    end else if (plane_out_tready) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= valid_q & plane_out_tready & plane_out_tlast & beat_pass_final;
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
