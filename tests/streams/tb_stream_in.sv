`timescale 1ns / 1ps

module tb_stream_in;

  localparam int DEPTH = 20;
  localparam int MAX_BEATS = 40000;

  // settings
  int seed;
  int group_count;
  int plane_count;
  int pass_count;
  int reset_at;
  int error_rate;
  int break_check;
  int directed;

  // random numbers
  logic [63:0] random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  // clocks
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic run_next = 1'b1;
  logic run = 1'b1;
  logic gate_enable;
  logic gclk;

  always #5 clk = !clk;

  always @(posedge clk) begin
    run <= rst ? 1'b1 : run_next;
  end

  always_latch begin
    if (!clk) begin
      gate_enable = run | rst;
    end
  end

  assign gclk = clk & gate_enable;

  // design
  logic [63:0]  plane_in_tdata;
  logic         plane_in_tvalid;
  logic         plane_in_tlast;
  logic         plane_in_tready;
  logic [4:0]   groups;
  logic [15:0]  nz;
  logic [1:0]   start_count;
  logic         beat_waiting;
  logic         in_grant;
  logic [3:0]   in_slot;
  logic [7:0]   in_index_base;
  logic         in_take;
  logic [4:0]   in_groups_done;
  logic         in_plane_done;
  logic         sw_req;
  logic [3:0]   sw_slot;
  logic [7:0]   sw_addr;
  logic [127:0] sw_data;
  logic         sw_gnt;
  logic         iw_req;
  logic [7:0]   iw_addr;
  logic [47:0]  iw_data;
  logic         iw_gnt;
  logic         stream_error;

  stream_in #(.DEPTH(DEPTH)) dut (
    .clk(gclk),
    .clk_free(clk),
    .rst(rst),
    .run_next(run_next),
    .plane_in_tdata(plane_in_tdata),
    .plane_in_tvalid(plane_in_tvalid),
    .plane_in_tlast(plane_in_tlast),
    .plane_in_tready(plane_in_tready),
    .groups(groups),
    .nz(nz),
    .start_count(start_count),
    .beat_waiting(beat_waiting),
    .in_grant(in_grant),
    .in_slot(in_slot),
    .in_index_base(in_index_base),
    .in_take(in_take),
    .in_groups_done(in_groups_done),
    .in_plane_done(in_plane_done),
    .sw_req(sw_req),
    .sw_slot(sw_slot),
    .sw_addr(sw_addr),
    .sw_data(sw_data),
    .sw_gnt(sw_gnt),
    .iw_req(iw_req),
    .iw_addr(iw_addr),
    .iw_data(iw_data),
    .iw_gnt(iw_gnt),
    .stream_error(stream_error)
  );

  // failures
  int failures = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 10) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // freeze pattern, as the port flop and out_idle would give it
  int freeze_left = 0;

  always @(posedge clk) begin
    if (freeze_left > 0) begin
      freeze_left <= freeze_left - 1;
      run_next <= 1'b0;
    end else if (directed != 0 && chance(2)) begin
      freeze_left <= 100 + int'(random_word() % 200);
      run_next <= 1'b0;
    end else if (chance(6)) begin
      case (random_word() % 5)
        0: freeze_left <= 0;
        1: freeze_left <= 1;
        2: freeze_left <= 2;
        3: freeze_left <= 3 + int'(random_word() % 4);
        default: freeze_left <= 10 + int'(random_word() % 60);
      endcase
      run_next <= 1'b0;
    end else begin
      run_next <= 1'b1;
    end
  end

  // starts, as the register block counts them
  int starts = 0;
  int starts_since_reset = 0;
  int beats_per_pass;
  int beats_per_plane;

  // sender: every beat is unique, with tlast from its place in the pass
  int sent = 0;
  int pass_beat = 0;
  int idle_left = 0;
  int flipped = 0;
  logic [63:0] sent_data [MAX_BEATS];
  int accepted = 0;
  int accepted_passes = 0;

  function automatic logic [63:0] beat_value(int index);
    logic [31:0] mixed;
    mixed = 32'(index) * 32'h9E3779B1;
    return {mixed ^ 32'h5A5A0F0F, 32'(index)};
  endfunction

  function automatic logic expected_last(int position);
    return (position % 19 == 18) && ((position / 19) % group_count == group_count - 1);
  endfunction

  // one transfer per edge with tvalid and tready high, and none in reset
  always @(posedge clk) begin
    if (plane_in_tvalid && plane_in_tready && rst) begin
      fail("beat accepted in reset");
    end
    if (rst) begin
      accepted <= 0;
      accepted_passes <= 0;
      pass_beat <= 0;
    end else if (plane_in_tvalid && plane_in_tready) begin
      if (accepted >= starts_since_reset * beats_per_pass) begin
        fail("beat accepted beyond the started passes");
      end
      sent_data[accepted] <= plane_in_tdata;
      accepted <= accepted + 1;
      if (plane_in_tlast != expected_last(pass_beat)) begin
        flipped <= flipped + 1;
      end
      if (pass_beat == beats_per_pass - 1) begin
        pass_beat <= 0;
        accepted_passes <= accepted_passes + 1;
      end else begin
        pass_beat <= pass_beat + 1;
      end
      sent <= sent + 1;
    end
  end

  // In directed runs the sender alternates between phases of valid on every
  // edge and valid dropped for one edge after each transfer.
  logic toggle_phase = 1'b0;

  always @(posedge clk) begin
    if (directed != 0 && chance(2)) begin
      toggle_phase <= !toggle_phase;
    end
  end

  // valid stays up until the transfer
  always @(posedge clk) begin
    logic taken_now;
    int   next_place;
    taken_now = plane_in_tvalid && plane_in_tready;
    next_place = taken_now ? (pass_beat == beats_per_pass - 1 ? 0 : pass_beat + 1) : pass_beat;
    if (rst) begin
      plane_in_tvalid <= 1'b0;
    end else if (!plane_in_tvalid || taken_now) begin
      if (idle_left > 0) begin
        idle_left <= idle_left - 1;
        plane_in_tvalid <= 1'b0;
      end else if (directed != 0 && toggle_phase && plane_in_tvalid) begin
        plane_in_tvalid <= 1'b0;
      end else if (directed != 0) begin
        plane_in_tdata <= beat_value(taken_now ? sent + 1 : sent);
        plane_in_tlast <= expected_last(next_place) ^ chance(error_rate);
        plane_in_tvalid <= 1'b1;
      end else if (chance(3)) begin
        idle_left <= 20 + int'(random_word() % 80);
        plane_in_tvalid <= 1'b0;
      end else if (chance(25)) begin
        plane_in_tvalid <= 1'b0;
      end else begin
        plane_in_tdata <= beat_value(taken_now ? sent + 1 : sent);
        plane_in_tlast <= expected_last(next_place) ^ chance(error_rate);
        plane_in_tvalid <= 1'b1;
      end
    end
  end

  // ready rules, against the beats still owed and the buffer fill
  logic expected_ready = 1'b0;
  int   owed_after;

  always @(posedge clk) begin
    owed_after = starts_since_reset * beats_per_pass - accepted - int'(plane_in_tready);
    if (plane_in_tready != (expected_ready && !rst)) begin
      fail($sformatf("tready %0d, expected %0d", plane_in_tready, expected_ready));
    end
    expected_ready <= !rst && run_next && int'(dut.fifo_count) + int'(dut.accept) + int'(plane_in_tready) <= DEPTH - 1
                      && owed_after > 0;
  end

  int fifo_peak = 0;
  int ready_falls_held = 0;
  logic plane_in_tready_last = 1'b0;
  int frozen_edges = 0;
  int accepts_before_freeze = 0;

  always @(posedge clk) begin
    if (int'(dut.fifo_count) > fifo_peak) begin
      fifo_peak <= int'(dut.fifo_count);
    end
    if (!gate_enable) begin
      frozen_edges <= frozen_edges + 1;
    end
    if (plane_in_tvalid && plane_in_tready && !run_next) begin
      accepts_before_freeze <= accepts_before_freeze + 1;
    end
    if (plane_in_tready && !gate_enable) begin
      fail("tready high before an edge that the gated clock skips");
    end
    if (rst && plane_in_tready) begin
      fail("tready high in reset");
    end
    if (int'(dut.fifo_count) + int'(dut.accept) > DEPTH) begin
      fail("beat buffer overflow");
    end
    if (!rst && dut.accept && plane_in_tready_last && !plane_in_tready) begin
      ready_falls_held <= ready_falls_held + 1;
    end
    plane_in_tready_last <= plane_in_tready;
  end

  // sequencer: one grant at a time, each with a new slot and index base
  int taken = 0;
  int plane_slot [4096];
  int plane_base [4096];
  int grant_wait = 0;

  always @(posedge gclk) begin
    if (rst) begin
      in_grant <= 1'b0;
      taken <= 0;
      grant_wait <= 0;
    end else if (in_take) begin
      plane_slot[taken] <= int'(in_slot);
      plane_base[taken] <= int'(in_index_base);
      taken <= taken + 1;
      in_grant <= 1'b0;
      grant_wait <= int'(random_word() % 40);
    end else if (!in_grant) begin
      if (grant_wait > 0) begin
        grant_wait <= grant_wait - 1;
      end else begin
        in_grant <= 1'b1;
        in_slot <= 4'(random_word());
        in_index_base <= 8'(random_word() % 200);
      end
    end
  end

  // bank: grants at random, checks every write against the accepted beats
  logic sw_lottery;
  logic iw_lottery;
  int   word_group = 0;
  int   word_field = 0;
  int   index_group = 0;
  int   groups_written = 0;
  int   planes_done = 0;

  assign sw_gnt = sw_req & sw_lottery;
  assign iw_gnt = iw_req & iw_lottery;

  int sw_percent = 45;
  int iw_percent = 35;

  always @(posedge clk) begin
    sw_lottery <= chance(sw_percent);
    iw_lottery <= chance(iw_percent);
    if (chance(1)) begin
      if (directed != 0) begin
        sw_percent <= chance(50) ? 0 : 100;
      end else begin
        sw_percent <= chance(70) ? 45 : (chance(50) ? 3 : 100);
      end
    end
    if (chance(1)) begin
      iw_percent <= chance(70) ? 35 : (chance(50) ? 2 : 100);
    end
  end

  function automatic logic [127:0] expected_word(int plane, int group, int field);
    int first;
    first = plane * beats_per_plane + group * 19 + 2 * field;
    return {sent_data[first + 1], sent_data[first]};
  endfunction

  always @(posedge gclk) begin
    if (rst) begin
      word_group <= 0;
      word_field <= 0;
      index_group <= 0;
      groups_written <= 0;
      planes_done <= 0;
    end else begin
      if (sw_req && sw_gnt) begin
        if (int'(sw_slot) != plane_slot[taken - 1]) begin
          fail($sformatf("word slot %0d, plane slot %0d", sw_slot, plane_slot[taken - 1]));
        end
        if (int'(sw_addr) != word_field * 25 + word_group) begin
          fail($sformatf("word address %0d, expected %0d", sw_addr, word_field * 25 + word_group));
        end
        if (sw_data != expected_word(taken - 1, word_group, word_field)) begin
          fail($sformatf("word data of plane %0d group %0d field %0d", taken - 1, word_group, word_field));
        end
        if (word_field == 8) begin
          word_field <= 0;
          word_group <= word_group + 1;
        end else begin
          word_field <= word_field + 1;
        end
      end
      if (iw_req && iw_gnt) begin
        if (word_group <= index_group) begin
          fail("index word written before the words of its group");
        end
        if (int'(iw_addr) != ((plane_base[taken - 1] + index_group) % 256)) begin
          fail($sformatf("index address %0d", iw_addr));
        end
        if (iw_data != sent_data[(taken - 1) * beats_per_plane + index_group * 19 + 18][47:0]) begin
          fail($sformatf("index data of plane %0d group %0d", taken - 1, index_group));
        end
        index_group <= index_group + 1;
        groups_written <= groups_written + 1;
      end
      if (int'(in_groups_done) != groups_written) begin
        fail($sformatf("groups done %0d, written %0d", in_groups_done, groups_written));
      end
      if (in_plane_done) begin
        if (groups_written != group_count) begin
          fail("plane done early");
        end
        planes_done <= planes_done + 1;
      end
      if (in_take) begin
        word_group <= 0;
        word_field <= 0;
        index_group <= 0;
        groups_written <= 0;
        if (taken > 0 && planes_done + int'(in_plane_done) != taken) begin
          fail("plane taken before the last one is done");
        end
        if (accepted <= taken * beats_per_plane) begin
          fail("plane taken before any of its beats arrived");
        end
      end
    end
  end

  // error pulses, one gated cycle for each beat with a wrong tlast
  int errors_seen = 0;

  always @(posedge gclk) begin
    if (stream_error) begin
      errors_seen <= errors_seen + 1;
    end
  end

  // start issue
  int start_wait = 0;

  always @(posedge clk) begin
    if (rst) begin
      start_count <= '0;
      starts <= 0;
      starts_since_reset <= 0;
      start_wait <= 0;
    end else if (starts < pass_count && starts_since_reset - accepted_passes < 2) begin
      if (start_wait > 0) begin
        start_wait <= start_wait - 1;
      end else begin
        start_count <= start_count + 2'd1;
        starts <= starts + 1;
        starts_since_reset <= starts_since_reset + 1;
        start_wait <= int'(random_word() % 300);
      end
    end
  end

  // run
  int cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("groups=%d", group_count)) group_count = 3;
    if (!$value$plusargs("planes=%d", plane_count)) plane_count = 3;
    if (!$value$plusargs("passes=%d", pass_count)) pass_count = 3;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("error_rate=%d", error_rate)) error_rate = 1;
    if (!$value$plusargs("break=%d", break_check)) break_check = 0;
    if (!$value$plusargs("directed=%d", directed)) directed = 0;
    random_state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
    void'(random_word());
    groups = 5'(group_count);
    nz = 16'(plane_count);
    beats_per_plane = group_count * 19;
    beats_per_pass = beats_per_plane * plane_count;
    plane_in_tdata = '0;
    plane_in_tlast = 1'b0;
    in_slot = '0;
    in_index_base = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // reset in mid-traffic, asserted between edges as the synchronizer does it
    if (reset_at > 0) begin
      cycles = 0;
      while (accepted < reset_at && cycles < 400000) begin
        @(posedge clk);
        cycles++;
      end
      if (cycles >= 400000) begin
        fail("reset point never reached");
      end
      @(negedge clk);
      #2;
      rst = 1'b1;
      repeat (4) @(posedge clk);
      rst <= 1'b0;
    end

    cycles = 0;
    while (!(planes_done == (starts_since_reset * plane_count) && starts == pass_count
             && accepted == starts_since_reset * beats_per_pass) && cycles < 400000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 400000) begin
      fail($sformatf("time-out: %0d planes of %0d done, %0d beats accepted",
                     planes_done, starts_since_reset * plane_count, accepted));
    end

    // no beat is taken once every started pass is in
    repeat (200) @(posedge clk);
    if (accepted != starts_since_reset * beats_per_pass) begin
      fail("extra beats accepted after the last pass");
    end
    if (directed != 0 && ready_falls_held == 0) begin
      fail("tready never fell with a taken beat in the pin register");
    end
    if (errors_seen != flipped + break_check) begin
      fail($sformatf("stream errors %0d, wrong tlast beats %0d", errors_seen, flipped));
    end
    if (failures == 0) begin
      $display("PASS tb_stream_in seed %0d groups %0d planes %0d passes %0d beats %0d errors %0d fifo peak %0d frozen edges %0d accepts as a freeze begins %0d ready falls with a held beat %0d",
               seed, group_count, plane_count, pass_count, accepted, flipped, fifo_peak, frozen_edges, accepts_before_freeze,
               ready_falls_held);
    end else begin
      $display("FAIL tb_stream_in seed %0d: %0d errors", seed, failures);
      $fatal(1, "tb_stream_in failed");
    end
    $finish;
  end

endmodule
