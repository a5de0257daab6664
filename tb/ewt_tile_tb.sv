`timescale 1ns/1ps

module ewt_tile_tb;

  localparam logic [63:0] END_MARK = 64'hE0D0E0D0E0D0E0D0;
  localparam int MEMORY_WORDS = 1 << 15;
  localparam int HEADER_WORDS = 16;
  localparam real SAMPLE_LEAD_NS = 0.02;
  localparam real RESET_NS = 40.0;
  localparam real REG_PERIOD_NS = 10.0;
  localparam int MAX_ERRORS = 10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_NX = 12'h004;
  localparam logic [11:0] ADDR_NY = 12'h005;
  localparam logic [11:0] ADDR_NZ = 12'h006;
  localparam logic [11:0] ADDR_COEF = 12'h010;
  localparam logic [11:0] ADDR_STAGE = 12'h020;
  localparam logic [11:0] ADDR_COMMIT = 12'h026;

  localparam int BIT_RUNNING = 0;
  localparam int BIT_QUEUED = 1;
  localparam int BIT_SIZE_ERROR = 2;
  localparam int BIT_WRITE_REFUSED = 3;
  localparam int BIT_STREAM_ERROR = 4;
  localparam int BIT_START_REFUSED = 5;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [63:0] plane_in_tdata = '0;
  logic plane_in_tvalid = 1'b0;
  logic plane_in_tlast = 1'b0;
  wire plane_in_tready;
  wire [63:0] plane_out_tdata;
  wire plane_out_tvalid;
  wire plane_out_tlast;
  logic plane_out_tready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  ewt_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .plane_in_tdata(plane_in_tdata),
    .plane_in_tvalid(plane_in_tvalid),
    .plane_in_tready(plane_in_tready),
    .plane_in_tlast(plane_in_tlast),
    .plane_out_tdata(plane_out_tdata),
    .plane_out_tvalid(plane_out_tvalid),
    .plane_out_tready(plane_out_tready),
    .plane_out_tlast(plane_out_tlast),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.714;
  real half_ns;
  real reg_phase_ns;
  int errors = 0;
  int beats_in_total = 0;
  int beats_out_total = 0;
  int completed_total = 0;
  int lanes = 0;
  bit armed = 1'b0;
  bit reg_armed = 1'b0;
  bit test_done = 1'b0;

  // random numbers, one state per process so that the order of processes does not matter
  logic [63:0] main_random;
  logic [63:0] send_random;
  logic [63:0] receive_random;

  function automatic logic [63:0] step_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int below(inout logic [63:0] state, input int limit);
    logic [63:0] value;
    value = step_random(state);
    return int'(value[62:32] % 31'(limit));
  endfunction

  function automatic bit chance(inout logic [63:0] state, input int percent);
    return below(state, 100) < percent;
  endfunction

  // errors and end of run
  bit stopping = 1'b0;

  function automatic void stop_failed();
    if (!stopping) begin
      stopping = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (stopping) begin
      return;
    end
    stopping = 1'b1;
    $display("plane-in beats %0d, plane-out beats %0d, passes completed %0d, errors %0d",
             beats_in_total, beats_out_total, completed_total, errors);
    if (errors == 0 && test_done) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string message);
    if (stopping) begin
      return;
    end
    errors++;
    $display("ERROR at %0.3f ns, test %s: %s", $realtime, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      stop_failed();
    end
  endfunction

  // clocks
  task automatic run_clocks();
    fork
      forever begin
        #(half_ns);
        clk = ~clk;
      end
      begin
        #(reg_phase_ns);
        forever begin
          reg_clk = 1'b1;
          #(REG_PERIOD_NS / 2.0);
          reg_clk = 1'b0;
          #(REG_PERIOD_NS / 2.0);
        end
      end
    join_none
  endtask

  // case memory
  logic [63:0] memory [0:MEMORY_WORDS-1];
  int case_nx;
  int case_ny;
  int case_nz;
  int case_passes;
  int case_writes;
  int case_flags;
  int case_groups;
  int in_per_pass;
  int out_per_pass;
  string case_name = "";

  function automatic int in_base(int pass);
    return HEADER_WORDS + 12 + 4 * case_writes + pass * (in_per_pass + out_per_pass);
  endfunction

  function automatic int out_base(int pass);
    return in_base(pass) + in_per_pass;
  endfunction

  // core-side bookkeeping
  longint cycle = 0;
  int started = 0;
  int completed = 0;
  int remaining_in = 0;
  bit start_in_flight = 1'b0;
  int since_core_release = 2;

  // plane-in sender
  int send_queue[$];
  int send_pass = -1;
  int send_beat = 0;
  bit send_holding = 1'b0;
  bit send_stale = 1'b0;
  int send_withhold = 0;
  int send_wait = 0;
  bit send_enable = 1'b1;
  bit send_dependent = 1'b0;
  int gap_beat[$];
  int gap_length[$];
  int flip_pass = -1;
  int flip_beat = -1;
  int flips_sent = 0;

  // plane-out receiver
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_AFTER_VALID = 3;
  localparam int READY_SCRIPT = 4;
  int ready_mode = READY_ALWAYS;
  int ready_withhold = 0;
  int expect_queue[$];
  int receive_beat = 0;
  int planes_received[0:63];
  int ready_delay = -1;
  bit seen_valid = 1'b0;
  bit transfer_done = 1'b0;

  // freeze script
  int drop_position[$];
  int drop_offset[$];
  int drop_length[$];
  int drop_state = 0;
  int drop_count = 0;
  int drop_left = 0;
  int drop_quiet = 0;
  int drops_done = 0;

  // rate window
  longint first_out_cycle = -1;
  longint last_out_cycle = -1;
  longint ready_cycles = 0;
  longint ready_cycles_at_last = 0;
  longint window_beats = 0;

  // port monitors
  bit out_waiting = 1'b0;
  logic [63:0] out_waiting_data;
  logic out_waiting_last;
  int wait_run = 0;
  int valid_unready = 0;

  task automatic load_case(string name);
    int total;
    if (send_pass >= 0 || send_queue.size() != 0 || expect_queue.size() != 0) begin
      fail($sformatf("case %s loaded while passes of case %s are outstanding", name, case_name));
    end
    memory[6] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, memory);
    total = int'(memory[6]);
    if (total < HEADER_WORDS + 13 || total > MEMORY_WORDS || memory[total - 1] !== END_MARK) begin
      fail($sformatf("case file tests/cases/%s.hex is missing or damaged", name));
      stop_failed();
      return;
    end
    case_name = name;
    case_nx = int'(memory[0]);
    case_ny = int'(memory[1]);
    case_nz = int'(memory[2]);
    case_passes = int'(memory[3]);
    case_writes = int'(memory[4]);
    case_flags = int'(memory[5]);
    case_groups = case_nx * case_ny / 8;
    in_per_pass = case_nz * case_groups * 19;
    out_per_pass = case_nz * case_groups * 18;
    if (in_base(case_passes) + 1 != total) begin
      fail($sformatf("case %s has %0d words, its header gives %0d", name, total, in_base(case_passes) + 1));
    end
  endtask

  function automatic void abort_core_side();
    send_queue.delete();
    send_pass = -1;
    send_stale = 1'b1;
    send_holding = 1'b0;
    plane_in_tvalid = 1'b1;
    expect_queue.delete();
    receive_beat = 0;
    remaining_in = 0;
    started = 0;
    completed = 0;
    for (int p = 0; p < 64; p++) begin
      planes_received[p] = 0;
    end
  endfunction

  function automatic bit next_send_beat();
    if (send_pass < 0 || send_beat >= in_per_pass) begin
      if (send_queue.size() == 0) begin
        return 1'b0;
      end
      send_pass = send_queue.pop_front();
      send_beat = 0;
    end
    return 1'b1;
  endfunction

  function automatic void drive_sender();
    bit allowed;
    if (send_stale) begin
      return;
    end
    if (send_holding) begin
      return;
    end
    plane_in_tvalid = 1'b0;
    if (!send_enable || !next_send_beat()) begin
      return;
    end
    if (send_wait > 0) begin
      send_wait--;
      return;
    end
    if (gap_beat.size() > 0 && gap_beat[0] == send_pass * in_per_pass + send_beat) begin
      send_wait = gap_length[0] - 1;
      void'(gap_beat.pop_front());
      void'(gap_length.pop_front());
      return;
    end
    allowed = 1'b1;
    if (send_dependent && send_pass > 0) begin
      allowed = planes_received[send_pass - 1] > send_beat / (case_groups * 19);
    end
    if (!allowed || chance(send_random, send_withhold)) begin
      return;
    end
    plane_in_tvalid = 1'b1;
    plane_in_tdata = memory[in_base(send_pass) + send_beat];
    plane_in_tlast = ((send_beat + 1) % (case_groups * 19)) == 0;
    if (send_pass == flip_pass && send_beat == flip_beat) begin
      plane_in_tlast = ~plane_in_tlast;
    end
    send_holding = 1'b1;
  endfunction

  function automatic void drive_receiver();
    case (ready_mode)
      READY_ALWAYS: plane_out_tready = 1'b1;
      READY_LOW: plane_out_tready = 1'b0;
      READY_RANDOM: plane_out_tready = !chance(receive_random, ready_withhold);
      READY_AFTER_VALID: begin
        if (transfer_done) begin
          plane_out_tready = 1'b0;
          transfer_done = 1'b0;
          ready_delay = -1;
        end else if (plane_out_tready) begin
          plane_out_tready = 1'b1;
        end else if (ready_delay == 0) begin
          plane_out_tready = 1'b1;
          ready_delay = -1;
        end else if (ready_delay > 0) begin
          ready_delay--;
        end else if (seen_valid) begin
          ready_delay = below(receive_random, 4);
          if (ready_delay == 0) begin
            plane_out_tready = 1'b1;
            ready_delay = -1;
          end
        end
      end
      READY_SCRIPT: plane_out_tready = !(drop_state == 2);
      default: plane_out_tready = 1'b1;
    endcase
  endfunction

  // freeze script: 0 wait for a beat position still planned, 1 count the offset, 2 ready low
  int drop_next = 0;

  function automatic void step_script(bit transfer, int position);
    case (drop_state)
      0: begin
        if (drop_quiet > 0) begin
          drop_quiet--;
        end else if (transfer) begin
          drop_next = -1;
          for (int d = 0; d < drop_position.size() && drop_next < 0; d++) begin
            if (drop_position[d] == position) begin
              drop_next = d;
            end
          end
          if (drop_next >= 0) begin
            drop_count = drop_offset[drop_next];
            drop_left = drop_length[drop_next];
            drop_state = (drop_count == 0) ? 2 : 1;
          end
        end
      end
      1: begin
        drop_count--;
        if (drop_count == 0) begin
          drop_state = 2;
        end
      end
      2: begin
        drop_left--;
        if (drop_left == 0) begin
          drop_state = 0;
          drop_quiet = 4;
          drops_done++;
          drop_position.delete(drop_next);
          drop_offset.delete(drop_next);
          drop_length.delete(drop_next);
        end
      end
      default: drop_state = 0;
    endcase
  endfunction

  function automatic void receive_beat_check();
    int pass;
    int index;
    logic [63:0] expected;
    logic expected_last;
    beats_out_total++;
    if (expect_queue.size() == 0) begin
      fail($sformatf("plane-out beat %016h with no pass outstanding", plane_out_tdata));
      return;
    end
    pass = expect_queue[0];
    index = receive_beat;
    expected = memory[out_base(pass) + index];
    expected_last = ((index + 1) % (case_groups * 18)) == 0;
    if (plane_out_tdata !== expected) begin
      fail($sformatf("case %s pass %0d beat %0d (plane %0d group %0d field %0d half %0d): expected %016h got %016h",
                     case_name, pass, index, index / (case_groups * 18), (index / 18) % case_groups,
                     (index % 18) / 2, index % 2, expected, plane_out_tdata));
    end
    if (plane_out_tlast !== expected_last) begin
      fail($sformatf("case %s pass %0d beat %0d: tlast %0b, expected %0b", case_name, pass, index,
                     plane_out_tlast, expected_last));
    end
    if (first_out_cycle < 0) begin
      first_out_cycle = cycle;
      ready_cycles = 1;
      window_beats = 0;
    end
    last_out_cycle = cycle;
    window_beats++;
    ready_cycles_at_last = ready_cycles;
    receive_beat++;
    if (receive_beat % (case_groups * 18) == 0) begin
      planes_received[pass] = receive_beat / (case_groups * 18);
    end
    if (receive_beat == out_per_pass) begin
      void'(expect_queue.pop_front());
      receive_beat = 0;
      completed++;
      completed_total++;
    end
  endfunction

  // the core enters reset at the second edge after rst_n falls, so the first two edges may still transfer
  int core_reset_samples = 0;

  function automatic void sample_core();
    bit in_transfer;
    bit out_transfer;
    cycle++;
    in_transfer = plane_in_tvalid && plane_in_tready;
    out_transfer = plane_out_tvalid && plane_out_tready;

    // reset holds the handshakes low
    if (armed) begin
      if (!rst_n) begin
        since_core_release = 0;
        if (core_reset_samples < 3) begin
          core_reset_samples++;
        end
        if (core_reset_samples >= 3 && (plane_in_tready !== 1'b0 || plane_out_tvalid !== 1'b0)) begin
          fail($sformatf("plane_in_tready %b plane_out_tvalid %b while rst_n is low",
                         plane_in_tready, plane_out_tvalid));
        end
      end else if (since_core_release < 2) begin
        since_core_release++;
        if (plane_in_tready !== 1'b0 || plane_out_tvalid !== 1'b0) begin
          fail($sformatf("plane_in_tready %b plane_out_tvalid %b in cycle %0d after rst_n release",
                         plane_in_tready, plane_out_tvalid, since_core_release));
        end
      end else begin
        if ($isunknown({plane_in_tready, plane_out_tvalid})) begin
          fail("unknown handshake output after reset");
        end
        if ($isunknown(scan_out)) begin
          fail($sformatf("scan_out %h unknown in functional mode", scan_out));
        end
      end
    end

    if (rst_n) begin
      core_reset_samples = 0;
    end

    if (armed && rst_n && since_core_release >= 2) begin

      // plane-out beat held until transfer
      if (out_waiting) begin
        if (!plane_out_tvalid) begin
          fail("plane_out_tvalid fell before the transfer");
        end else if (plane_out_tdata !== out_waiting_data || plane_out_tlast !== out_waiting_last) begin
          fail($sformatf("plane-out beat changed while waiting: %016h to %016h",
                         out_waiting_data, plane_out_tdata));
        end
      end

      // a waiting beat freezes the pipeline, which stops plane-in
      if (plane_out_tvalid && !plane_out_tready) begin
        wait_run++;
        valid_unready++;
      end else begin
        wait_run = 0;
      end
      if (wait_run >= 4 && plane_in_tready) begin
        fail($sformatf("plane_in_tready high after plane-out has waited %0d cycles", wait_run));
      end

      // plane-in is offered only for started passes
      if (plane_in_tready && remaining_in == 0 && !start_in_flight) begin
        fail("plane_in_tready high with no started pass expecting beats");
      end

      if (in_transfer) begin
        if (send_stale) begin
          fail("plane-in beat accepted that belongs to a pass dropped by reset");
        end else begin
          beats_in_total++;
          remaining_in--;
          if (send_pass == flip_pass && send_beat == flip_beat) begin
            flips_sent++;
          end
          send_beat++;
          send_holding = 1'b0;
          if (send_beat == in_per_pass) begin
            send_pass = -1;
          end
        end
      end

      if (plane_out_tready && first_out_cycle >= 0) begin
        ready_cycles++;
      end
      if (out_transfer) begin
        receive_beat_check();
        transfer_done = 1'b1;
      end
      if (ready_mode == READY_AFTER_VALID && plane_out_tvalid) begin
        seen_valid = 1'b1;
      end
      if (transfer_done) begin
        seen_valid = 1'b0;
      end
      if (ready_mode == READY_SCRIPT) begin
        step_script(out_transfer, (receive_beat + out_per_pass - 1) % 18);
      end
    end else if (armed && in_transfer && rst_n == 1'b0 && core_reset_samples >= 3) begin
      fail("plane-in beat transferred while rst_n is low");
    end

    out_waiting = rst_n && plane_out_tvalid && !plane_out_tready;
    out_waiting_data = plane_out_tdata;
    out_waiting_last = plane_out_tlast;
  endfunction

  task automatic run_core_side();
    fork
      forever begin
        @(negedge clk);
        drive_sender();
        drive_receiver();
        #(half_ns - SAMPLE_LEAD_NS);
        sample_core();
      end
    join_none
  endtask

  // register port side
  event reg_sample;
  bit request_abort = 1'b0;
  int since_reg_release = 2;
  int domains_ready = 0;
  int core_low_run = 0;
  bit last_ack = 1'b0;
  int completed_at_request = 0;
  int completed_at_ack = 0;
  real ack_time = 0.0;

  // the acknowledge register is reset from the third reg_clk edge after reg_rst_n falls
  int reg_reset_samples = 0;

  function automatic void sample_reg();
    if (reg_rst_n) begin
      reg_reset_samples = 0;
    end
    if (reg_armed) begin
      if (!reg_rst_n) begin
        if (reg_reset_samples < 4) begin
          reg_reset_samples++;
        end
        if (reg_ack !== 1'b0 && reg_reset_samples >= 4) begin
          fail("reg_ack high while reg_rst_n is low");
        end
        since_reg_release = 0;
      end else if (since_reg_release < 2) begin
        since_reg_release++;
        if (reg_ack !== 1'b0) begin
          fail($sformatf("reg_ack high in reg_clk cycle %0d after reg_rst_n release", since_reg_release));
        end
      end else begin
        if ($isunknown(reg_ack)) begin
          fail("unknown reg_ack after reset");
        end
        if (reg_ack && !reg_req) begin
          fail("reg_ack with no request");
        end
        if (reg_ack && last_ack) begin
          fail("reg_ack high for two cycles");
        end
        if (!reg_ack && reg_rdata !== 32'd0) begin
          fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
        end
        if (reg_ack && core_low_run > 4) begin
          fail("register request acknowledged more than four reg_clk cycles into rst_n");
        end
      end
    end
    core_low_run = rst_n ? 0 : core_low_run + 1;
    domains_ready = (rst_n && reg_rst_n) ? domains_ready + 1 : 0;
    last_ack = reg_ack === 1'b1;
  endfunction

  task automatic run_reg_side();
    fork
      forever begin
        @(negedge reg_clk);
        #(REG_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
        sample_reg();
        ->reg_sample;
      end
    join_none
  endtask

  // one request, held until reg_ack; with chain set, the next request follows in the next cycle
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acknowledged, input bit chain = 1'b0);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'(step_random(main_random));
    request_abort = 1'b0;
    completed_at_request = completed;
    waited = 0;
    acknowledged = 1'b0;
    read_data = '0;
    forever begin
      @(reg_sample);
      if (reg_ack) begin
        break;
      end

      // the requester is reset with the port, and an acknowledge already high still completes
      if (request_abort) begin
        @(negedge reg_clk);
        reg_req = 1'b0;
        return;
      end
      if (domains_ready >= 3) begin
        waited++;
      end
      if (waited > 16) begin
        fail($sformatf("no reg_ack within 16 reg_clk cycles for %s of %03h",
                       write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    acknowledged = 1'b1;
    completed_at_ack = completed;
    ack_time = $realtime;
    if (!chain || request_abort) begin
      @(negedge reg_clk);
      reg_req = 1'b0;
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit chain = 1'b0);
    logic [31:0] unused;
    bit acknowledged;
    reg_access(1'b1, address, data, unused, acknowledged, chain);
    if (!acknowledged) begin
      fail($sformatf("write of %03h not acknowledged", address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit chain = 1'b0);
    bit acknowledged;
    reg_access(1'b0, address, 32'd0, data, acknowledged, chain);
    if (!acknowledged) begin
      fail($sformatf("read of %03h not acknowledged", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %03h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // sticky bits that the bench expects
  bit expect_size_error = 1'b0;
  bit expect_write_refused = 1'b0;
  bit expect_stream_error = 1'b0;
  bit expect_start_refused = 1'b0;

  function automatic void forget_sticky();
    expect_size_error = 1'b0;
    expect_write_refused = 1'b0;
    expect_stream_error = 1'b0;
    expect_start_refused = 1'b0;
  endfunction

  // STATUS against what the bench has seen at the ports during the read
  task automatic check_status(input string what, output logic [31:0] status);
    int started_now;
    int low;
    int high;
    int done;
    started_now = started;
    reg_read(ADDR_STATUS, status);
    low = completed_at_request;
    high = completed_at_ack;
    done = int'(status[31:16]);
    if (done < (low % 65536) || done > (high % 65536)) begin
      fail($sformatf("%s: passes_done %0d, expected %0d to %0d", what, done, low, high));
    end
    if (started_now > high && !status[BIT_RUNNING]) begin
      fail($sformatf("%s: running is clear with a pass outstanding", what));
    end
    if (started_now == low && status[BIT_RUNNING]) begin
      fail($sformatf("%s: running is set with no pass outstanding", what));
    end
    if (started_now - high >= 2 && !status[BIT_QUEUED]) begin
      fail($sformatf("%s: queued is clear with two passes outstanding", what));
    end
    if (started_now - low <= 1 && status[BIT_QUEUED]) begin
      fail($sformatf("%s: queued is set with at most one pass outstanding", what));
    end
    if (status[BIT_SIZE_ERROR] !== expect_size_error || status[BIT_WRITE_REFUSED] !== expect_write_refused ||
        status[BIT_STREAM_ERROR] !== expect_stream_error || status[BIT_START_REFUSED] !== expect_start_refused) begin
      fail($sformatf("%s: STATUS %h, expected sticky bits size %0b refused %0b stream %0b start %0b", what,
                     status, expect_size_error, expect_write_refused, expect_stream_error, expect_start_refused));
    end
    if (status[15:6] !== '0) begin
      fail($sformatf("%s: STATUS %h has reserved bits set", what, status));
    end
  endtask

  task automatic clear_errors();
    reg_write(ADDR_CONTROL, 32'h2);
    forget_sticky();
  endtask

  // configuration of the loaded case
  task automatic write_materials(input bit chain = 1'b0);
    for (int w = 0; w < case_writes; w++) begin
      int base;
      base = HEADER_WORDS + 12 + 4 * w;
      for (int k = 0; k < 6; k++) begin
        logic [63:0] pair;
        pair = memory[base + 1 + k / 2];
        reg_write(ADDR_STAGE + 12'(k), (k % 2 == 0) ? pair[31:0] : pair[63:32], chain);
      end
      reg_write(ADDR_COMMIT, 32'(memory[base]), chain);
    end
  endtask

  task automatic write_size(input int nx, input int ny, input int nz);
    reg_write(ADDR_NX, 32'(nx));
    reg_write(ADDR_NY, 32'(ny));
    reg_write(ADDR_NZ, 32'(nz));
  endtask

  task automatic configure(input bit chain = 1'b0);
    write_size(case_nx, case_ny, case_nz);
    for (int n = 0; n < 12; n++) begin
      reg_write(ADDR_COEF + 12'(n), 32'(memory[HEADER_WORDS + n]), chain);
    end
    write_materials(chain);
  endtask

  task automatic check_configuration(input string what);
    expect_register(ADDR_NX, 32'(case_nx), what);
    expect_register(ADDR_NY, 32'(case_ny), what);
    expect_register(ADDR_NZ, 32'(case_nz), what);
    for (int n = 0; n < 12; n++) begin
      expect_register(ADDR_COEF + 12'(n), 32'(memory[HEADER_WORDS + n]), what);
    end
  endtask

  // starts: 0 refused for size, 1 started or queued, 2 refused as already queued
  task automatic start_pass(input int pass, input int expected_outcome, input logic [31:0] control = 32'h1);
    start_in_flight = 1'b1;
    reg_write(ADDR_CONTROL, control);
    if (control[1]) begin
      forget_sticky();
    end
    case (expected_outcome)
      0: expect_size_error = 1'b1;
      2: expect_start_refused = 1'b1;
      default: begin
        started++;
        remaining_in += in_per_pass;
        send_queue.push_back(pass);
        expect_queue.push_back(pass);
      end
    endcase
    start_in_flight = 1'b0;
  endtask

  task automatic wait_completed(input int count, input int limit_cycles, input string what);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (completed < count && cycle < deadline) begin
      @(negedge clk);
    end
    if (completed < count) begin
      fail($sformatf("%s: %0d of %0d passes completed after %0d cycles (in %0d, out %0d beats)", what,
                     completed, count, limit_cycles, beats_in_total, beats_out_total));
      stop_failed();
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count) @(negedge reg_clk);
  endtask

  function automatic void sender_clear();
    send_stale = 1'b0;
    send_holding = 1'b0;
    plane_in_tvalid = 1'b0;
    send_wait = 0;
    gap_beat.delete();
    gap_length.delete();
  endfunction

  task automatic run_case(input string name, input int passes, input int limit_cycles, input bit poll = 1'b0);
    logic [31:0] status;
    int base;
    load_case(name);
    if (passes == 0) begin
      passes = case_passes;
    end
    configure();
    base = completed;
    start_pass(0, 1);
    for (int p = 1; p < passes; p++) begin
      if (poll || p >= 2) begin
        do begin
          check_status($sformatf("%s before start %0d", name, p), status);
        end while (status[BIT_QUEUED]);
      end
      start_pass(p, 1);
    end
    wait_completed(base + passes, limit_cycles, name);
    check_status($sformatf("%s after %0d passes", name, passes), status);
  endtask

  // resets, asserted at any time
  task automatic pulse_reset(input bit core, input bit port, input real skew_ns = 0.0);
    if (core) begin
      rst_n = 1'b0;
      abort_core_side();
    end
    if (port) begin
      reg_rst_n = 1'b0;
      request_abort = 1'b1;
    end
    if (core && port && skew_ns > 0.0) begin
      #(skew_ns);
    end
    #(RESET_NS - ((core && port) ? skew_ns : 0.0));
    if (core) begin
      rst_n = 1'b1;
    end
    if (port) begin
      reg_rst_n = 1'b1;
    end
    if (core && port && skew_ns > 0.0) begin
      #(skew_ns);
    end
  endtask

  // reset values after rst_n
  task automatic check_reset_values(input string what);
    logic [31:0] status;
    expect_register(ADDR_NX, 32'd8, what);
    expect_register(ADDR_NY, 32'd1, what);
    expect_register(ADDR_NZ, 32'd1, what);
    for (int n = 0; n < 12; n++) begin
      expect_register(ADDR_COEF + 12'(n), 32'd0, what);
    end
    for (int k = 0; k < 6; k++) begin
      expect_register(ADDR_STAGE + 12'(k), 32'd0, what);
    end
    forget_sticky();
    check_status(what, status);
    if (status !== 32'd0) begin
      fail($sformatf("%s: STATUS %h after rst_n", what, status));
    end
  endtask

  // tests

  task automatic test_workload();
    logic [31:0] status;
    real cells;
    real window;
    real duty;
    real rate;
    load_case("workload");
    configure();
    send_withhold = 25;
    ready_mode = READY_RANDOM;
    ready_withhold = 25;
    start_pass(0, 1);
    for (int p = 1; p < case_passes; p++) begin
      do begin
        check_status("workload queue poll", status);
      end while (status[BIT_QUEUED]);
      start_pass(p, 1);
    end
    wait_completed(case_passes, 400000, "workload");
    check_status("workload end", status);
    if (status[31:16] != 16'(case_passes) || status[1:0] != 2'b00) begin
      fail($sformatf("workload end: STATUS %h", status));
    end
    window = real'(last_out_cycle - first_out_cycle + 1);
    cells = real'(window_beats) * 8.0 / 18.0;
    duty = real'(ready_cycles_at_last) / window;
    rate = 100.0 * (cells / window) / ((real'(lanes) / 18.0) * duty);
    $display("workload: %0d passes, %0.0f cells in %0.0f cycles, ready duty %0.4f, lanes %0d, %0.2f%% of the rate without back-pressure",
             case_passes, cells, window, duty, lanes, 100.0 * (cells / window) / (real'(lanes) / 18.0));
    $display("FIGURE rate_pct %0.2f", rate);
    $display("FIGURE cycles %0d", longint'(window));
    if (rate < 98.0) begin
      fail($sformatf("sustained rate %0.2f%% is below 98%%", rate));
    end
  endtask

  task automatic test_freeze();
    int lengths[5] = '{1, 2, 3, 40, 200};
    int planned;
    for (int position = 0; position < 18; position++) begin
      for (int offset = 0; offset < 4; offset++) begin
        for (int l = 0; l < 4; l++) begin
          drop_position.push_back((position + 7 * l) % 18);
          drop_offset.push_back(offset);
          drop_length.push_back(lengths[l]);
        end
      end
    end
    for (int position = 0; position < 18; position += 5) begin
      drop_position.push_back(position);
      drop_offset.push_back(position % 4);
      drop_length.push_back(lengths[4]);
    end
    planned = drop_position.size();
    ready_mode = READY_SCRIPT;
    run_case("freeze", 3, 200000);
    if (drops_done != planned) begin
      fail($sformatf("only %0d of %0d ready drops took place", drops_done, planned));
    end
    $display("freeze: %0d ready drops", drops_done);
  endtask

  task automatic test_handshake();
    logic [31:0] status;

    // receiver that waits for valid
    ready_mode = READY_AFTER_VALID;
    send_withhold = 20;
    run_case("handshake", 1, 100000);

    // table write while plane-out ready is low and the tile is idle
    ready_mode = READY_LOW;
    wait_cycles(20);
    load_case("handshake_table");
    write_materials();
    valid_unready = 0;
    start_pass(0, 1);
    for (int c = 0; c < 40000 && valid_unready < 500; c++) begin
      @(negedge clk);
    end
    if (completed != 1) begin
      fail("a pass completed while plane_out_tready was held low");
    end
    if (valid_unready == 0) begin
      fail("plane_out_tvalid never rose while plane_out_tready was held low");
    end
    check_status("handshake held", status);
    ready_mode = READY_RANDOM;
    ready_withhold = 50;
    wait_completed(2, 100000, "handshake_table");
    check_status("handshake end", status);
  endtask

  task automatic test_gaps();
    int lengths[4] = '{150, 400, 1000, 260};
    int pauses[3] = '{1500, 1650, 1750};
    logic [31:0] status;
    int base;
    longint deadline;
    load_case("gaps");
    for (int b = 0; b < 19; b++) begin
      gap_beat.push_back(((2 * b) % case_groups + case_groups * (1 + (b * 11) / 19)) * 19 + b);
      gap_length.push_back(lengths[b % 4]);
    end
    gap_beat.sort();
    ready_mode = READY_ALWAYS;
    send_withhold = 0;
    run_case("gaps", 1, 100000);
    if (gap_beat.size() != 0) begin
      fail("not every plane-in gap took place");
    end
    run_case("smallest_one", 2, 60000);
    run_case("smallest_two", 1, 60000);

    // one- and two-plane bricks, many passes in a row
    send_withhold = 10;
    ready_mode = READY_RANDOM;
    ready_withhold = 10;
    run_case("shallow_two", 3, 60000);
    run_case("shallow", 0, 400000);

    // one-plane passes, each started well after the last beat of the one before, so that the
    // tile runs short of planes between passes without going idle
    send_withhold = 0;
    ready_mode = READY_ALWAYS;
    foreach (pauses[k]) begin
      base = completed;
      for (int p = 0; p < 8; p++) begin
        start_pass(p, 1);
        deadline = cycle + 20000;
        while (remaining_in != 0 && cycle < deadline) begin
          @(negedge clk);
        end
        if (remaining_in != 0) begin
          fail($sformatf("one-plane pass %0d not taken after 20000 cycles", p));
          stop_failed();
        end
        wait_cycles(pauses[k]);
      end
      wait_completed(base + 8, 40000, $sformatf("one-plane passes %0d cycles apart", pauses[k]));
      check_status("one-plane passes", status);
    end
  endtask

  task automatic test_config();
    logic [31:0] value;
    logic [31:0] status;
    int refused_sizes[7][3] = '{'{12, 1, 1}, '{0, 1, 1}, '{32, 1, 1}, '{8, 0, 1}, '{8, 1, 0}, '{24, 9, 1}, '{8, 26, 1}};

    // register map at idle
    expect_register(12'h003, 32'd0, "unlisted address");
    expect_register(12'h00F, 32'd0, "unlisted address");
    expect_register(12'h01C, 32'd0, "unlisted address");
    expect_register(12'h027, 32'd0, "unlisted address");
    expect_register(12'h100, 32'd0, "unlisted address");
    expect_register(12'hFFF, 32'd0, "unlisted address");
    reg_write(12'h0FF, 32'hFFFFFFFF);
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
    expect_register(ADDR_ID, {24'h455754, 8'(lanes)}, "ID after a write");
    check_status("after writes to read-only registers", status);
    reg_write(ADDR_NX, 32'hFFFFFFE8);
    reg_write(ADDR_NY, 32'hFFFFFFE3);
    reg_write(ADDR_NZ, 32'hFFFF0011);
    expect_register(ADDR_NX, 32'd8, "NX width");
    expect_register(ADDR_NY, 32'd3, "NY width");
    expect_register(ADDR_NZ, 32'd17, "NZ width");
    for (int n = 0; n < 12; n++) begin
      reg_write(ADDR_COEF + 12'(n), 32'hA5A50000 | 32'(16'h1111 * n + 16'h0101), 1'b1);
    end
    for (int n = 0; n < 12; n++) begin
      expect_register(ADDR_COEF + 12'(n), 32'(16'h1111 * n + 16'h0101), "COEF width");
    end
    for (int k = 0; k < 6; k++) begin
      reg_write(ADDR_STAGE + 12'(k), 32'h13579BDF ^ (32'h11111111 * k), 1'b1);
    end
    for (int k = 0; k < 6; k++) begin
      expect_register(ADDR_STAGE + 12'(k), 32'h13579BDF ^ (32'h11111111 * k), "MAT_STAGE");
    end

    // illegal sizes are refused
    send_enable = 1'b0;
    for (int s = 0; s < 7; s++) begin
      write_size(refused_sizes[s][0], refused_sizes[s][1], refused_sizes[s][2]);
      start_pass(0, 0);
      check_status($sformatf("start with %0dx%0dx%0d", refused_sizes[s][0], refused_sizes[s][1],
                             refused_sizes[s][2]), status);
      if (s % 2 == 1) begin
        clear_errors();
        check_status("after clearing", status);
      end
    end
    write_size(24, 9, 1);
    start_pass(0, 0, 32'h3);
    check_status("clear and start with an illegal size", status);
    send_enable = 1'b1;

    // a pass with a queued start, a refused third start and refused writes
    load_case("config");
    configure();
    send_withhold = 10;
    ready_mode = READY_RANDOM;
    ready_withhold = 10;
    start_pass(0, 1, 32'h3);
    start_pass(1, 1);
    start_pass(1, 2);
    check_status("second and third start", status);
    start_pass(1, 2, 32'h3);
    check_status("clear and start while queued", status);
    reg_write(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_CONTROL, 32'hFFFFFFFC);
    check_status("CONTROL writes without start or clear", status);
    clear_errors();
    reg_write(ADDR_NX, 32'd24);
    expect_write_refused = 1'b1;
    check_status("NX write during a pass", status);
    clear_errors();
    reg_write(ADDR_NY, 32'd3);
    expect_write_refused = 1'b1;
    check_status("NY write during a pass", status);
    clear_errors();
    reg_write(ADDR_NZ, 32'd5);
    expect_write_refused = 1'b1;
    check_status("NZ write during a pass", status);
    clear_errors();
    reg_write(ADDR_COEF + 12'd5, 32'h0000_3C00 ^ 32'(memory[HEADER_WORDS + 5]));
    expect_write_refused = 1'b1;
    check_status("COEF write during a pass", status);
    clear_errors();
    reg_write(ADDR_COEF + 12'd11, 32'h0000_7C00);
    expect_write_refused = 1'b1;
    check_status("second COEF write during a pass", status);
    clear_errors();
    for (int k = 0; k < 6; k++) begin
      reg_write(ADDR_STAGE + 12'(k), 32'h7C007C00 ^ (32'h00010001 * k));
    end
    check_status("MAT_STAGE writes during a pass", status);
    reg_write(ADDR_COMMIT, 32'(memory[HEADER_WORDS + 12]));
    expect_write_refused = 1'b1;
    check_status("MAT_COMMIT during a pass", status);
    for (int k = 0; k < 6; k++) begin
      expect_register(ADDR_STAGE + 12'(k), 32'h7C007C00 ^ (32'h00010001 * k), "MAT_STAGE during a pass");
    end
    check_configuration("configuration after refused writes");
    if (completed != 0) begin
      fail("the first pass ended before the writes that should meet it");
    end
    wait_completed(2, 100000, "config passes");
    check_status("config passes done", status);
    clear_errors();

    // idle again: writes are accepted
    write_materials();
    check_status("table write at idle", status);

    // tlast in the wrong places
    flip_pass = 0;
    flip_beat = 3 * case_groups * 19 + 5;
    start_pass(0, 1);
    wait_completed(3, 100000, "early tlast");
    expect_stream_error = 1'b1;
    check_status("early tlast", status);
    clear_errors();
    check_status("stream_error cleared", status);
    flip_beat = 5 * case_groups * 19 - 1;
    start_pass(0, 1);
    wait_completed(4, 100000, "missing tlast");
    expect_stream_error = 1'b1;
    check_status("missing tlast", status);
    if (flips_sent != 2) begin
      fail("the tlast errors were not sent");
    end
    flip_pass = -1;
    clear_errors();
    check_status("config end", status);
  endtask

  task automatic test_arith();
    ready_mode = READY_RANDOM;
    ready_withhold = 10;
    send_withhold = 10;
    run_case("arith_ties", 1, 60000);
    run_case("arith_subnormal", 1, 60000);
    run_case("arith_special", 1, 60000);
    run_case("arith_small", 1, 60000);
    run_case("arith_probe", 1, 100000);
  endtask

  task automatic test_dependent();
    logic [31:0] status;
    load_case("dependent");
    configure();
    send_dependent = 1'b1;
    ready_mode = READY_RANDOM;
    ready_withhold = 15;
    start_pass(0, 1);
    start_pass(1, 1);
    check_status("dependent queued", status);
    wait_completed(1, 100000, "dependent first pass");
    start_pass(2, 1);
    wait_completed(3, 100000, "dependent passes");
    check_status("dependent end", status);
  endtask

  task automatic test_random();
    logic [31:0] status;
    string name;
    int queued_after;
    name = $sformatf("random_%0d", (seed - 1) % 4 + 1);
    load_case(name);
    configure(chance(main_random, 50));
    send_withhold = below(main_random, 60);
    ready_mode = chance(main_random, 20) ? READY_AFTER_VALID : READY_RANDOM;
    ready_withhold = below(main_random, 60);
    start_pass(0, 1);
    for (int p = 1; p < case_passes; p++) begin
      queued_after = below(main_random, 3000);
      wait_cycles(queued_after);
      do begin
        check_status($sformatf("%s poll", name), status);
      end while (status[BIT_QUEUED]);
      if (completed == started) begin
        check_status($sformatf("%s idle", name), status);
      end
      start_pass(p, 1);
    end
    while (completed < case_passes) begin
      wait_cycles(below(main_random, 2000));
      check_status($sformatf("%s during passes", name), status);
      if (chance(main_random, 30)) begin
        ready_withhold = below(main_random, 80);
        send_withhold = below(main_random, 80);
      end
    end
    wait_completed(case_passes, 200000, name);
    check_status($sformatf("%s end", name), status);
  endtask

  // each reset in traffic, at a transfer phase, and an access right after
  task automatic reset_in_traffic(input bit core, input bit port, input int after_beats, input string what);
    logic [31:0] value;
    logic [31:0] status;
    bit acknowledged;
    int beats;
    load_case("reset");
    configure();
    send_withhold = 20;
    ready_mode = READY_RANDOM;
    ready_withhold = 20;
    beats = beats_out_total;
    start_pass(0, 1);
    while (beats_out_total < beats + after_beats) begin
      @(negedge clk);
    end
    ready_mode = READY_LOW;
    wait_cycles(below(main_random, 40));
    fork
      begin
        if (port && !core) begin
          reg_access(1'b0, ADDR_STATUS, 32'd0, value, acknowledged);
        end
      end
      begin
        wait_cycles(1 + below(main_random, 12));
        #(real'(below(main_random, 700)) / 1000.0);
        pulse_reset(core, port, core && port ? real'(below(main_random, 5)) : 0.0);
      end
    join

    // first cycle after the release
    if (core) begin
      reg_access(1'b0, ADDR_NX, 32'd0, value, acknowledged);
      if (value !== 32'd8) begin
        fail($sformatf("%s: NX reads %h right after rst_n", what, value));
      end
      wait_cycles(6);
      sender_clear();
      check_reset_values(what);
      ready_mode = READY_RANDOM;
      run_case("reset_recover", 2, 60000);
    end else begin
      reg_read(ADDR_NX, value);
      if (value !== 32'(case_nx)) begin
        fail($sformatf("%s: NX reads %h right after reg_rst_n", what, value));
      end
      check_configuration(what);
      for (int k = 0; k < 6; k++) begin
        logic [63:0] pair;
        pair = memory[HEADER_WORDS + 12 + 4 * (case_writes - 1) + 1 + k / 2];
        expect_register(ADDR_STAGE + 12'(k), (k % 2 == 0) ? pair[31:0] : pair[63:32], what);
      end
      ready_mode = READY_RANDOM;
      wait_completed(completed + 1, 60000, what);
      check_status(what, status);
    end
  endtask

  task automatic reset_in_transfer(input bit core, input bit port, input real delay_ns, input bit write);
    logic [31:0] value;
    bit acknowledged;
    bit acked_before;
    real reset_time;
    reset_time = 1.0e12;
    fork
      begin
        reg_access(write, write ? ADDR_NX : ADDR_ID, 32'd16, value, acknowledged);
        if (acknowledged && !write && value !== {24'h455754, 8'(lanes)}) begin
          fail($sformatf("ID reads %h in a request that met a reset", value));
        end
      end
      begin
        @(negedge reg_clk);
        #(delay_ns);
        reset_time = $realtime;
        pulse_reset(core, port);
      end
    join
    // a request acknowledged before the release was carried out before the reset and cleared by it
    acked_before = acknowledged && ack_time + SAMPLE_LEAD_NS < reset_time + RESET_NS;

    // access in the first reg_clk cycle after the release
    reg_access(1'b0, ADDR_NX, 32'd0, value, acknowledged);
    if (!acknowledged) begin
      fail("request right after a reset not acknowledged");
    end
    if (core && !port && write) begin
      if (acked_before ? value !== 32'd8 : value !== 32'd16) begin
        fail($sformatf("NX reads %0d after a write that met rst_n %0.1f ns after the request (acknowledged %0.1f ns after rst_n fell)",
                       value, delay_ns, ack_time - reset_time));
      end
    end else if (write && (core || port)) begin
      if (value !== 32'd8 && value !== 32'd16) begin
        fail($sformatf("NX reads %0d after a write that met a reset", value));
      end
    end else if (value !== 32'd8) begin
      fail($sformatf("NX reads %0d after a read that met a reset", value));
    end
    if (value !== 32'd8) begin
      reg_write(ADDR_NX, 32'd8);
    end
    sender_clear();
  endtask

  // a start acknowledged before reg_rst_n falls starts exactly one pass
  task automatic start_before_port_reset(input int requests_before, input string what);
    logic [31:0] value;
    logic [31:0] status;
    ready_mode = READY_LOW;
    pulse_reset(1'b0, 1'b1);
    for (int r = 0; r < requests_before; r++) begin
      reg_read(ADDR_ID, value);
    end
    start_pass(0, 1);
    wait_reg_cycles(2);
    pulse_reset(1'b0, 1'b1);
    check_status(what, status);
    if (!status[BIT_RUNNING] || status[BIT_QUEUED]) begin
      fail($sformatf("%s: STATUS %h, expected one running pass", what, status));
    end
    ready_mode = READY_RANDOM;
    wait_completed(completed + 1, 60000, what);
    check_status(what, status);
  endtask

  task automatic test_reset();
    logic [31:0] value;
    bit acknowledged;
    real latency;
    real start_time;
    int steps;

    reset_in_traffic(1'b1, 1'b0, 200, "rst_n in traffic");
    reset_in_traffic(1'b0, 1'b1, 300, "reg_rst_n in traffic");

    // the start as the first and as the second request after a reset, so that it meets both
    // phases of the request toggle
    start_before_port_reset(0, "start as the first request before reg_rst_n");
    start_before_port_reset(1, "start as the second request before reg_rst_n");
    reset_in_traffic(1'b1, 1'b1, 500, "both resets in traffic");
    reset_in_traffic(1'b1, 1'b0, 5, "rst_n early in a pass");

    // a reset at each phase of a request
    ready_mode = READY_LOW;
    wait_cycles(10);
    sender_clear();
    @(negedge reg_clk);
    start_time = $realtime;
    reg_access(1'b0, ADDR_ID, 32'd0, value, acknowledged, 1'b1);
    latency = $realtime - start_time;
    @(negedge reg_clk);
    reg_req = 1'b0;
    steps = int'((latency + 2.0 * REG_PERIOD_NS) / 1.1);
    $display("reset: request latency %0.1f ns, %0d reset phases per kind", latency, steps);
    for (int s = 0; s < steps; s++) begin
      reset_in_transfer(1'b1, 1'b0, 1.1 * s, s % 2 == 0);
      reset_in_transfer(1'b0, 1'b1, 1.1 * s, s % 2 == 1);
      reset_in_transfer(1'b1, 1'b1, 1.1 * s, s % 2 == 0);
    end

    // both resets with the synchronizers bypassed
    test_mode = 1'b1;
    pulse_reset(1'b1, 1'b1);
    wait_cycles(4);
    test_mode = 1'b0;
    wait_cycles(4);
    check_reset_values("reset in test mode");

    // a stale plane-in beat offered through rst_n and after it
    pulse_reset(1'b1, 1'b0);
    wait_cycles(50);
    sender_clear();
    check_reset_values("after the last reset");
    ready_mode = READY_ALWAYS;
    run_case("reset_recover", 2, 60000);
  endtask

  // main sequence
  initial begin
    string text;
    logic [31:0] id;
    int expected_lanes;
    real limit_us;
    if ($value$plusargs("test=%s", text)) begin
      test_name = text;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    main_random = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    for (int i = 0; i < test_name.len(); i++) begin
      main_random = (main_random ^ 64'(test_name[i])) * 64'h100000001B3;
    end
    void'(step_random(main_random));
    send_random = main_random ^ 64'h5555AAAA3333CCCC;
    receive_random = main_random ^ 64'h0F0F0F0FF0F0F0F0;
    reg_phase_ns = real'(below(main_random, 9000)) / 1000.0 + 0.5;
    for (int p = 0; p < 64; p++) begin
      planes_received[p] = 0;
    end
    run_clocks();
    run_core_side();
    run_reg_side();

    // power-up: both resets at the minimum length, with plane_out_tready low
    fork
      begin
        repeat (8) @(negedge clk);
        armed = 1'b1;
      end
      begin
        repeat (2) @(posedge reg_clk);
        reg_armed = 1'b1;
      end
    join_none
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait (armed && reg_armed);

    reg_read(ADDR_ID, id);
    lanes = int'(id[7:0]);
    if (id[31:8] !== 24'h455754 || lanes < 1 || lanes > 3) begin
      fail($sformatf("ID reads %h", id));
    end
    if ($value$plusargs("lanes=%d", expected_lanes) && lanes != expected_lanes) begin
      fail($sformatf("ID gives %0d lanes, the build was made for %0d", lanes, expected_lanes));
    end
    $display("lanes %0d", lanes);

    limit_us = (test_name == "workload" || test_name == "reset") ? 600.0 : 300.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.0f us", limit_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "freeze": test_freeze();
      "handshake": test_handshake();
      "reset": test_reset();
      "gaps": test_gaps();
      "config": test_config();
      "arith": test_arith();
      "dependent": test_dependent();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(100);
    if (expect_queue.size() != 0 || remaining_in != 0) begin
      fail($sformatf("run ends with %0d passes outstanding and %0d plane-in beats unsent",
                     expect_queue.size(), remaining_in));
    end
    test_done = 1'b1;
    finish_run();
  end

endmodule
