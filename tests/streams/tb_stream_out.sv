`timescale 1ns / 1ps

module tb_stream_out;

  localparam int SR_LATENCY = 3;
  localparam int DEPTH = 8;

  // settings
  int seed;
  int group_count;
  int plane_count;
  int pass_count;
  int reset_at;
  int break_check;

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

  // clocks and freeze, as the tile builds them
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_copy_n;
  logic rst_sync_n;
  logic rst;
  logic ready_port;
  logic run_next;
  logic run = 1'b1;
  logic gate_enable;
  logic gclk;
  logic out_idle;

  always #5 clk = !clk;

  reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode  (1'b0),
    .rst_out_n  (rst_sync_n),
    .copy_out_n (rst_copy_n)
  );

  assign rst = !rst_sync_n;

  logic plane_out_tready;

  always @(posedge clk) begin
    ready_port <= plane_out_tready;
  end

  assign run_next = ready_port | out_idle;

  always @(posedge clk) begin
    run <= rst ? 1'b1 : run_next;
  end

  // In some phases the read stage runs unfrozen, so that only the buffer
  // reservation keeps the skid buffer from overflowing.
  logic unfrozen = 1'b0;

  always @(posedge clk) begin
    if (chance(1)) begin
      unfrozen <= chance(30);
    end
  end

  always_latch begin
    if (!clk) begin
      gate_enable = run | rst | unfrozen;
    end
  end

  assign gclk = clk & gate_enable;

  // design
  logic [4:0]   groups;
  logic         so_req;
  logic [3:0]   so_slot;
  logic         so_last;
  logic         so_take;
  logic         so_read_done;
  logic         sr_req;
  logic [3:0]   sr_slot;
  logic [7:0]   sr_addr;
  logic         sr_gnt;
  logic         sr_rvalid;
  logic [127:0] sr_rdata;
  logic [63:0]  plane_out_tdata;
  logic         plane_out_tvalid;
  logic         plane_out_tlast;
  logic         pass_done;

  stream_out #(.SR_LATENCY(SR_LATENCY)) dut (
    .clk(gclk),
    .clk_free(clk),
    .rst(rst),
    .send_reset_n(rst_copy_n),
    .groups(groups),
    .so_req(so_req),
    .so_slot(so_slot),
    .so_last(so_last),
    .so_take(so_take),
    .so_read_done(so_read_done),
    .sr_req(sr_req),
    .sr_slot(sr_slot),
    .sr_addr(sr_addr),
    .sr_gnt(sr_gnt),
    .sr_rvalid(sr_rvalid),
    .sr_rdata(sr_rdata),
    .plane_out_tdata(plane_out_tdata),
    .plane_out_tvalid(plane_out_tvalid),
    .plane_out_tready(plane_out_tready),
    .plane_out_tlast(plane_out_tlast),
    .out_idle(out_idle),
    .pass_done(pass_done)
  );

  // failures
  int failures = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 10) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  function automatic logic [127:0] word_value(int plane, int slot, int address);
    logic [31:0] serial;
    serial = 32'(plane * 4096 + slot * 256 + address);
    return {serial * 32'h9E3779B1, ~serial, serial ^ 32'h5A5A0F0F, serial};
  endfunction

  // sequencer: planes offered in order, the last of each pass marked
  int offered = 0;
  int plane_slot [4096];
  logic plane_final [4096];
  int offer_wait = 0;
  int planes_total;

  always @(posedge gclk) begin
    if (rst) begin
      so_req <= 1'b0;
      offered <= 0;
      offer_wait <= 0;
    end else if (so_take) begin
      plane_slot[offered] <= int'(so_slot);
      plane_final[offered] <= so_last;
      offered <= offered + 1;
      so_req <= 1'b0;
      offer_wait <= chance(50) ? 0 : int'(random_word() % 60);
    end else if (!so_req && offered < planes_total) begin
      if (offer_wait > 0) begin
        offer_wait <= offer_wait - 1;
      end else begin
        so_req <= 1'b1;
        so_slot <= 4'(random_word());
        so_last <= (offered % plane_count) == plane_count - 1;
      end
    end
  end

  // bank: random grants, read data SR_LATENCY gated edges after the grant
  logic         lottery;
  logic         pipe_valid [SR_LATENCY];
  logic [127:0] pipe_data [SR_LATENCY];
  int           read_words = 0;
  int           returned_words = 0;
  int           read_done_count = 0;
  int           words_per_plane;

  assign sr_gnt = sr_req & lottery;
  assign sr_rvalid = pipe_valid[SR_LATENCY - 1];
  assign sr_rdata = pipe_data[SR_LATENCY - 1];

  int grant_percent = 40;

  always @(posedge clk) begin
    lottery <= chance(grant_percent);
    if (chance(1)) begin
      grant_percent <= chance(50) ? 100 : 40;
    end
  end

  always @(posedge gclk) begin
    int plane;
    int word;
    plane = read_words / words_per_plane;
    word = read_words % words_per_plane;
    if (rst) begin
      for (int i = 0; i < SR_LATENCY; i++) begin
        pipe_valid[i] <= 1'b0;
      end
      read_words <= 0;
      returned_words <= 0;
      read_done_count <= 0;
    end else begin
      pipe_valid[0] <= sr_req && sr_gnt;
      pipe_data[0] <= word_value(plane, int'(sr_slot), int'(sr_addr));
      for (int i = 1; i < SR_LATENCY; i++) begin
        pipe_valid[i] <= pipe_valid[i - 1];
        pipe_data[i] <= pipe_data[i - 1];
      end
      if (sr_req && sr_gnt) begin
        if (plane >= offered) begin
          fail("read of a plane that was not taken");
        end else if (int'(sr_slot) != plane_slot[plane]) begin
          fail($sformatf("read slot %0d, plane slot %0d", sr_slot, plane_slot[plane]));
        end
        if (int'(sr_addr) != (word % 9) * 25 + word / 9) begin
          fail($sformatf("read address %0d, expected %0d", sr_addr, (word % 9) * 25 + word / 9));
        end
        read_words <= read_words + 1;
      end
      if (sr_rvalid) begin
        returned_words <= returned_words + 1;
      end
      if (so_read_done) begin
        if (returned_words != (read_done_count + 1) * words_per_plane) begin
          fail($sformatf("read done after %0d words", returned_words));
        end
        read_done_count <= read_done_count + 1;
      end
    end
  end

  // receiver: ready at random, held low until valid, or held low for long
  int ready_mode = 0;
  int mode_left = 0;

  always @(posedge clk) begin
    if (mode_left == 0) begin
      ready_mode <= int'(random_word() % 5);
      mode_left <= 20 + int'(random_word() % 100);
    end else begin
      mode_left <= mode_left - 1;
    end
    case (ready_mode)
      0: plane_out_tready <= chance(75);
      1: plane_out_tready <= plane_out_tvalid && chance(80);
      2: plane_out_tready <= 1'b0;
      3: plane_out_tready <= !plane_out_tready;
      default: plane_out_tready <= 1'b1;
    endcase
  end

  // every beat in order, once, with AXI rules
  int          received = 0;
  int          passes_seen = 0;
  logic        expect_pass_done = 1'b0;
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  int          skid_peak = 0;
  logic        waiting_beat = 1'b0;
  logic        expect_next_beat = 1'b0;
  int          frozen_edges = 0;
  logic        reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    int plane;
    int beat;
    int word;
    logic [127:0] value;
    logic [63:0] expected;
    logic last;
    plane = received / (2 * words_per_plane);
    beat = received % (2 * words_per_plane);
    word = beat / 2;
    value = word_value(plane, plane_slot[plane], (word % 9) * 25 + word / 9);
    expected = beat[0] ? value[127:64] : value[63:0];
    last = beat == 2 * words_per_plane - 1;
    if (rst) begin
      if (plane_out_tvalid) begin
        fail("tvalid high in reset");
      end
      received <= 0;
      passes_seen <= 0;
      expect_pass_done <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (held_valid && !plane_out_tvalid) begin
        fail("tvalid dropped before the transfer");
      end
      if (held_valid && (plane_out_tdata != held_data || plane_out_tlast != held_last)) begin
        fail("beat changed before the transfer");
      end
      held_valid <= plane_out_tvalid && !plane_out_tready;
      held_data <= plane_out_tdata;
      held_last <= plane_out_tlast;
      if (pass_done != expect_pass_done) begin
        fail("pass_done not one cycle after the last beat of a pass");
      end
      expect_pass_done <= 1'b0;
      if (plane_out_tvalid && plane_out_tready) begin
        if (plane >= offered) begin
          fail("beat of a plane that was not taken");
        end
        if (plane_out_tdata != expected) begin
          fail($sformatf("beat %0d of plane %0d: %h, expected %h", beat, plane, plane_out_tdata, expected));
        end
        if (plane_out_tlast != last) begin
          fail($sformatf("tlast %0d on beat %0d of plane %0d", plane_out_tlast, beat, plane));
        end
        expect_pass_done <= last && plane_final[plane];
        if (last && plane_final[plane]) begin
          passes_seen <= passes_seen + 1;
        end
        received <= received + 1;
      end
    end
    if (int'(4'(dut.issued + 4'(dut.granted) - dut.popped)) > DEPTH - 2) begin
      fail("skid buffer reserved beyond its freeze slack");
    end
    if (reset_seen && plane_out_tvalid != (dut.valid_q && !rst)) begin
      fail("valid pin reset differs from the core reset");
    end
    if (reset_seen && dut.beat_select != 16'(1) << {dut.popped[2:0], dut.half}) begin
      fail("beat select does not match popped and half");
    end
    if (int'(4'(dut.written - dut.popped)) > DEPTH) begin
      fail("skid buffer overflow");
    end
    if (!rst && out_idle != (2 * returned_words == received)) begin
      fail("out_idle does not match the words held");
    end
    if (!rst && waiting_beat && !out_idle && !plane_out_tvalid) begin
      fail("tvalid waits with a beat in the buffer");
    end
    waiting_beat <= !rst && !out_idle && !plane_out_tvalid;
    if (!rst && expect_next_beat && !plane_out_tvalid) begin
      fail("bubble between buffered beats");
    end
    expect_next_beat <= !rst && plane_out_tvalid && plane_out_tready && (2 * returned_words > received + 1);
    if (int'(4'(dut.written - dut.popped)) > skid_peak) begin
      skid_peak <= int'(4'(dut.written - dut.popped));
    end
    if (!gate_enable) begin
      frozen_edges <= frozen_edges + 1;
    end
  end

  // run
  int cycles;
  int busy_cycles;
  int transfers;

  always @(posedge clk) begin
    if (plane_out_tvalid && plane_out_tready) begin
      transfers <= transfers + 1;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("groups=%d", group_count)) group_count = 3;
    if (!$value$plusargs("planes=%d", plane_count)) plane_count = 3;
    if (!$value$plusargs("passes=%d", pass_count)) pass_count = 3;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("break=%d", break_check)) break_check = 0;
    random_state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
    void'(random_word());
    groups = 5'(group_count);
    words_per_plane = 9 * group_count;
    planes_total = plane_count * pass_count;
    so_slot = '0;
    so_last = 1'b0;
    transfers = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // reset in mid-traffic, through the synchronizer as in the tile
    if (reset_at > 0) begin
      cycles = 0;
      while (received < reset_at && cycles < 400000) begin
        @(posedge clk);
        cycles++;
      end
      if (cycles >= 400000) begin
        fail("reset point never reached");
      end
      @(negedge clk);
      #2;
      rst_n = 1'b0;
      repeat (6) @(posedge clk);
      rst_n <= 1'b1;
    end

    cycles = 0;
    while (!(received == planes_total * 2 * words_per_plane) && cycles < 400000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 400000) begin
      fail($sformatf("time-out: %0d beats of %0d", received, planes_total * 2 * words_per_plane));
    end
    repeat (50) @(posedge clk);
    if (received != planes_total * 2 * words_per_plane) begin
      fail("extra beats");
    end
    if (passes_seen != pass_count + break_check) begin
      fail($sformatf("passes done %0d, expected %0d", passes_seen, pass_count));
    end
    if (read_done_count != planes_total) begin
      fail($sformatf("read done %0d times for %0d planes", read_done_count, planes_total));
    end
    if (failures == 0) begin
      $display("PASS tb_stream_out seed %0d groups %0d planes %0d passes %0d beats %0d skid peak %0d frozen edges %0d cycles %0d",
               seed, group_count, plane_count, pass_count, received, skid_peak, frozen_edges, cycles);
    end else begin
      $display("FAIL tb_stream_out seed %0d: %0d errors", seed, failures);
      $fatal(1, "tb_stream_out failed");
    end
    $finish;
  end

endmodule
