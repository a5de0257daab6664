`timescale 1ps / 1ps

module tb_regs;

  localparam int LANES = 2;
  localparam int CORE_HALF = 357;
  localparam int REGISTER_HALF = 5000;
  localparam int REGISTER_PERIOD = 2 * REGISTER_HALF;
  localparam int RESET_LENGTH = 40000;
  localparam int ACK_LIMIT = 16;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  int   phase;

  initial begin
    forever begin
      #CORE_HALF clk = !clk;
    end
  end

  initial begin
    phase = $urandom_range(REGISTER_PERIOD - 1, 1);
    #phase;
    forever begin
      #REGISTER_HALF reg_clk = !reg_clk;
    end
  end

  // device under test
  logic        core_rst_n;
  logic        register_rst_n;
  logic        rst;
  logic        reg_rst;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        cfg_req;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [4:0]  nx;
  logic [4:0]  ny;
  logic [15:0] nz;
  logic [4:0]  groups;
  logic [1:0]  row_groups;
  logic [191:0] coef;
  logic        mat_we;
  logic [5:0]  mat_addr;
  logic [191:0] mat_wdata;
  logic [1:0]  start_count;
  logic        pass_done = 1'b0;
  logic        stream_error = 1'b0;
  logic        busy;

  reset_sync core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n),
    .copy_out_n ()
  );

  reset_sync register_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (1'b0),
    .rst_out_n (register_rst_n),
    .copy_out_n ()
  );

  assign rst = !core_rst_n;
  assign reg_rst = !register_rst_n;

  reg_port port (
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

  tile_regs #(.LANES(LANES)) regs (
    .clk          (clk),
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

  // error count
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s is %h, expected %h", what, seen, expected));
    end
  endtask

  // register model
  logic [4:0]  model_nx;
  logic [4:0]  model_ny;
  logic [15:0] model_nz;
  logic [15:0] model_coef [12];
  logic [31:0] model_stage [6];
  int          model_outstanding;
  logic [15:0] model_passes;
  logic [1:0]  model_starts;
  logic        model_size_error;
  logic        model_write_refused;
  logic        model_stream_error;
  logic        model_start_refused;
  logic [4:0]  model_groups;
  logic [1:0]  model_rows;
  logic [197:0] commit_queue [$];

  function automatic void model_reset();
    model_nx = 5'd8;
    model_ny = 5'd1;
    model_nz = 16'd1;
    for (int n = 0; n < 12; n++) begin
      model_coef[n] = 16'd0;
    end
    for (int k = 0; k < 6; k++) begin
      model_stage[k] = 32'd0;
    end
    model_outstanding = 0;
    model_passes = 16'd0;
    model_starts = 2'd0;
    model_size_error = 1'b0;
    model_write_refused = 1'b0;
    model_stream_error = 1'b0;
    model_start_refused = 1'b0;
    model_groups = 5'd1;
    model_rows = 2'd1;
  endfunction

  function automatic logic model_legal();
    int limit;
    case (model_nx)
      5'd8: limit = 25;
      5'd16: limit = 12;
      5'd24: limit = 8;
      default: limit = 0;
    endcase
    return (int'(model_ny) >= 1) && (int'(model_ny) <= limit) && (int'(model_nz) >= 1);
  endfunction

  function automatic logic [31:0] model_status();
    logic [31:0] value;
    value = {model_passes, 10'd0, model_start_refused, model_stream_error, model_write_refused,
             model_size_error, model_outstanding == 2, model_outstanding != 0};
    return value;
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    if (address == 12'h000) begin
      return {24'h455754, 8'(LANES)};
    end
    if (address == 12'h002) begin
      return model_status();
    end
    if (address == 12'h004) begin
      return {27'd0, model_nx};
    end
    if (address == 12'h005) begin
      return {27'd0, model_ny};
    end
    if (address == 12'h006) begin
      return {16'd0, model_nz};
    end
    if (address >= 12'h010 && address <= 12'h01b) begin
      return {16'd0, model_coef[4'(address - 12'h010)]};
    end
    if (address >= 12'h020 && address <= 12'h025) begin
      return model_stage[3'(address - 12'h020)];
    end
    return 32'd0;
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
    logic busy_now;
    busy_now = model_outstanding != 0;
    if (address == 12'h001) begin
      if (data[1]) begin
        model_size_error = 1'b0;
        model_write_refused = 1'b0;
        model_stream_error = 1'b0;
        model_start_refused = 1'b0;
      end
      if (data[0]) begin
        if (model_outstanding == 2) begin
          model_start_refused = 1'b1;
        end else if (model_outstanding == 1) begin
          model_outstanding = 2;
          model_starts++;
        end else if (model_legal()) begin
          model_outstanding = 1;
          model_starts++;
          model_rows = model_nx[4:3];
          model_groups = 5'(int'(model_nx[4:3]) * int'(model_ny));
        end else begin
          model_size_error = 1'b1;
        end
      end
    end else if (address == 12'h004 || address == 12'h005 || address == 12'h006 ||
                 (address >= 12'h010 && address <= 12'h01b) || address == 12'h026) begin
      if (busy_now) begin
        model_write_refused = 1'b1;
      end else if (address == 12'h004) begin
        model_nx = data[4:0];
      end else if (address == 12'h005) begin
        model_ny = data[4:0];
      end else if (address == 12'h006) begin
        model_nz = data[15:0];
      end else if (address == 12'h026) begin
        commit_queue.push_back({data[5:0], model_stage[5], model_stage[4], model_stage[3],
                                model_stage[2], model_stage[1], model_stage[0]});
      end else begin
        model_coef[4'(address - 12'h010)] = data[15:0];
      end
    end else if (address >= 12'h020 && address <= 12'h025) begin
      model_stage[3'(address - 12'h020)] = data;
    end
  endfunction

  // outputs of tile_regs against the model, checked while no request is open
  task automatic check_outputs();
    expect_equal("nx output", 32'(nx), 32'(model_nx));
    expect_equal("ny output", 32'(ny), 32'(model_ny));
    expect_equal("nz output", 32'(nz), 32'(model_nz));
    expect_equal("busy output", 32'(busy), 32'(model_outstanding != 0));
    expect_equal("start_count output", 32'(start_count), 32'(model_starts));
    expect_equal("groups output", 32'(groups), 32'(model_groups));
    expect_equal("row_groups output", 32'(row_groups), 32'(model_rows));
    for (int n = 0; n < 12; n++) begin
      expect_equal($sformatf("coef output %0d", n), 32'(coef[16*n +: 16]), 32'(model_coef[n]));
    end
  endtask

  // register port monitor
  logic ack_last = 1'b0;
  int   register_release_cycles = 99;
  int   register_reset_edges = 0;
  logic reset_edge_window;

  // an acknowledge on the first edges after the reset falls completes its transfer
  assign reset_edge_window = reg_rst_n === 1'b0 && register_reset_edges < 3;

  always @(negedge reg_clk) begin
    if (!reg_ack && reg_rdata !== 32'd0) begin
      fail("reg_rdata is not zero without reg_ack");
    end
    if (reg_ack && !reg_req && !reset_edge_window) begin
      fail("reg_ack without a request");
    end
    if (reg_ack && ack_last) begin
      fail("reg_ack high for two cycles");
    end
    if (reg_ack && register_release_cycles < 2 && !reset_edge_window) begin
      fail("reg_ack within two cycles of the register reset release");
    end
    if ($isunknown(reg_ack)) begin
      fail("reg_ack unknown");
    end
    ack_last = reg_ack;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      register_release_cycles <= 0;
    end else if (register_release_cycles < 99) begin
      register_release_cycles <= register_release_cycles + 1;
    end
  end

  // the port enters reset at the second edge after the fall, and the acknowledge register at the third
  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0 && register_reset_edges < 9) begin
      register_reset_edges <= register_reset_edges + 1;
    end else if (reg_rst_n === 1'b1) begin
      register_reset_edges <= 0;
    end
  end

  always @(posedge reg_ack) begin
    if (reg_rst_n === 1'b0 && register_reset_edges >= 3) begin
      fail("reg_ack rises in register reset");
    end
  end

  always @(negedge reg_rst_n) begin
    repeat (3) @(posedge reg_clk);
    #1;
    if (!reg_rst_n && (reg_ack !== 1'b0 || reg_rdata !== 32'd0)) begin
      fail("reg_ack or reg_rdata not low at the third edge of the register reset");
    end
  end

  // material table writes
  always @(negedge clk) begin
    if (mat_we === 1'b1) begin
      if (commit_queue.size() == 0) begin
        fail("unexpected material table write");
      end else begin
        logic [197:0] expected;
        expected = commit_queue.pop_front();
        checks++;
        if ({mat_addr, mat_wdata} !== expected) begin
          fail($sformatf("material write %h:%h, expected %h", mat_addr, mat_wdata, expected));
        end
      end
    end
  end

  // requester
  logic [31:0] last_rdata;
  time         last_ack_time;
  logic        last_acked;

  task automatic present(input logic we, input logic [11:0] address, input logic [31:0] data);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic withdraw();
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // drives at a reg_clk edge and waits for the acknowledge, or for the register reset
  task automatic wait_ack(input int limit, input logic stop_on_reset);
    int cycles;
    cycles = 0;
    last_acked = 1'b0;
    while (!last_acked) begin
      @(negedge reg_clk or negedge reg_rst_n);
      if (stop_on_reset && !reg_rst_n) begin
        // an acknowledge high at this moment completes the transfer at the next edge
        if (reg_ack === 1'b1) begin
          last_acked = 1'b1;
          last_rdata = reg_rdata;
          last_ack_time = $time;
        end
        break;
      end
      if (reg_clk === 1'b0 && reg_ack === 1'b1) begin
        last_acked = 1'b1;
        last_rdata = reg_rdata;
        last_ack_time = $time;
      end else if (reg_clk === 1'b0) begin
        cycles++;
        if (cycles > limit) begin
          fail($sformatf("no acknowledge within %0d reg_clk cycles for address %h", limit, reg_addr));
          break;
        end
      end
    end
    @(posedge reg_clk);
    #1;
    withdraw();
  endtask

  task automatic access(input logic we, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] expected;
    string       kind;
    expected = we ? 32'd0 : model_read(address);
    kind = we ? "write" : "read";
    @(posedge reg_clk);
    #1;
    present(we, address, data);
    if (we) begin
      model_write(address, data);
    end
    wait_ack(ACK_LIMIT, 1'b0);
    if (last_acked) begin
      expect_equal($sformatf("read data of %s %h", kind, address), last_rdata, expected);
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    access(1'b1, address, data);
  endtask

  task automatic read_register(input logic [11:0] address);
    access(1'b0, address, 32'd0);
  endtask

  // emulated end of a pass
  task automatic finish_pass();
    @(negedge clk);
    pass_done = 1'b1;
    @(negedge clk);
    pass_done = 1'b0;
    if (model_outstanding != 0) begin
      model_outstanding--;
      model_passes++;
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic settle();
    repeat (4) @(negedge clk);
  endtask

  task automatic read_all();
    read_register(12'h000);
    read_register(12'h002);
    read_register(12'h004);
    read_register(12'h005);
    read_register(12'h006);
    for (int n = 0; n < 12; n++) begin
      read_register(12'h010 + 12'(n));
    end
    for (int k = 0; k < 6; k++) begin
      read_register(12'h020 + 12'(k));
    end
    settle();
    check_outputs();
  endtask

  task automatic set_size(input int size_x, input int size_y, input int size_z);
    write_register(12'h004, 32'(size_x));
    write_register(12'h005, 32'(size_y));
    write_register(12'h006, 32'(size_z));
  endtask

  task automatic clear_errors();
    write_register(12'h001, 32'h2);
  endtask

  task automatic start_pass();
    write_register(12'h001, 32'h1);
  endtask

  // a reset pin held low for exactly the minimum length
  task automatic pulse_core_reset(input int length);
    rst_n = 1'b0;
    #length;
    rst_n = 1'b1;
  endtask

  task automatic pulse_register_reset(input int length);
    reg_rst_n = 1'b0;
    #length;
    reg_rst_n = 1'b1;
  endtask

  // register map
  task automatic test_map();
    logic [11:0] unlisted [12];
    unlisted = '{12'h001, 12'h003, 12'h007, 12'h00f, 12'h01c, 12'h01f, 12'h026, 12'h027,
                 12'h030, 12'h404, 12'h814, 12'hfff};
    read_all();
    foreach (unlisted[i]) begin
      read_register(unlisted[i]);
    end

    write_register(12'h004, 32'hffff_fff0);
    write_register(12'h005, 32'h0000_00e7);
    write_register(12'h006, 32'habcd_1234);
    for (int n = 0; n < 12; n++) begin
      write_register(12'h010 + 12'(n), 32'h5a00_0000 | 32'($urandom));
    end
    for (int k = 0; k < 6; k++) begin
      write_register(12'h020 + 12'(k), $urandom);
    end
    read_all();

    // read-only and unlisted writes change nothing
    write_register(12'h000, 32'hffff_ffff);
    write_register(12'h002, 32'hffff_ffff);
    write_register(12'h003, 32'hffff_ffff);
    write_register(12'h404, 32'h0000_0018);
    write_register(12'h414, 32'h0000_1111);
    write_register(12'h01c, 32'h0000_2222);
    write_register(12'h027, 32'h0000_3333);
    read_all();

    // material table commit while idle
    write_register(12'h026, 32'hffff_ffea);
    write_register(12'h020, 32'h0123_4567);
    write_register(12'h026, 32'h0000_0000);
    settle();
    expect_equal("material writes outstanding", commit_queue.size(), 0);
  endtask

  // starts, queue, refusals and passes
  task automatic test_passes();
    set_size(16, 3, 5);
    for (int n = 0; n < 12; n++) begin
      write_register(12'h010 + 12'(n), 32'(16'h3c00 + n));
    end
    clear_errors();
    start_pass();
    read_register(12'h002);
    settle();
    check_outputs();

    // refused configuration writes while running
    write_register(12'h004, 32'd8);
    write_register(12'h005, 32'd2);
    write_register(12'h006, 32'd9);
    write_register(12'h013, 32'h0000_4000);
    write_register(12'h026, 32'd3);
    write_register(12'h022, 32'hcafe_f00d);
    read_all();

    // queued start, then a refused one
    start_pass();
    read_register(12'h002);
    write_register(12'h010, 32'h0000_7777);
    start_pass();
    read_all();

    // the queued pass runs with the same size
    finish_pass();
    read_register(12'h002);
    settle();
    check_outputs();
    finish_pass();
    read_all();

    clear_errors();
    read_register(12'h002);

    // an end of pass while idle is ignored
    finish_pass();
    read_register(12'h002);
    settle();
    check_outputs();

    // a commit while idle goes through again
    write_register(12'h026, 32'd63);
    settle();
    expect_equal("material writes outstanding", commit_queue.size(), 0);

    // the start of a clear-and-start write is judged after the clear
    set_size(8, 0, 1);
    start_pass();
    read_register(12'h002);
    write_register(12'h001, 32'h3);
    read_register(12'h002);
    write_register(12'h005, 32'd4);
    write_register(12'h001, 32'h3);
    read_all();
    finish_pass();
    read_register(12'h002);
  endtask

  // size checks
  task automatic test_sizes();
    int illegal [9][3];
    int legal [5][3];
    illegal = '{'{12, 1, 1}, '{0, 1, 1}, '{32, 1, 1}, '{8, 0, 1}, '{24, 9, 1}, '{8, 1, 0},
                '{16, 13, 1}, '{8, 26, 1}, '{31, 31, 65535}};
    legal = '{'{8, 25, 1}, '{16, 12, 1}, '{24, 8, 65535}, '{8, 1, 1}, '{24, 1, 2}};
    foreach (illegal[i]) begin
      clear_errors();
      set_size(illegal[i][0], illegal[i][1], illegal[i][2]);
      start_pass();
      read_register(12'h002);
      read_register(12'h004);
      settle();
      check_outputs();
    end
    clear_errors();
    foreach (legal[i]) begin
      set_size(legal[i][0], legal[i][1], legal[i][2]);
      start_pass();
      read_register(12'h002);
      settle();
      check_outputs();
      finish_pass();
    end
    read_register(12'h002);
  endtask

  // stream error bit
  task automatic test_stream_error();
    @(negedge clk);
    stream_error = 1'b1;
    @(negedge clk);
    stream_error = 1'b0;
    model_stream_error = 1'b1;
    read_register(12'h002);
    clear_errors();
    read_register(12'h002);

    // a clear while the error is still present leaves the bit set
    @(negedge clk);
    stream_error = 1'b1;
    clear_errors();
    model_stream_error = 1'b1;
    read_register(12'h002);
    @(negedge clk);
    stream_error = 1'b0;
    clear_errors();
    read_register(12'h002);
  endtask

  // register accesses right after each reset
  task automatic test_reset_release();
    // core reset alone keeps the register port, clears the core
    write_register(12'h015, 32'h0000_1234);
    pulse_core_reset(RESET_LENGTH);
    model_reset();
    @(posedge reg_clk);
    #1;
    present(1'b0, 12'h015, 32'd0);
    wait_ack(ACK_LIMIT + 2, 1'b0);
    expect_equal("first read after core reset", last_rdata, 32'd0);
    read_all();

    // register reset alone keeps the configuration and a running pass
    set_size(24, 2, 3);
    write_register(12'h016, 32'h0000_4321);
    start_pass();
    pulse_register_reset(RESET_LENGTH);
    @(posedge reg_clk);
    #1;
    present(1'b0, 12'h002, 32'd0);
    wait_ack(ACK_LIMIT + 2, 1'b0);
    expect_equal("first read after register reset", last_rdata, model_status());
    read_all();
    finish_pass();

    // both together
    write_register(12'h017, 32'h0000_5555);
    fork
      pulse_core_reset(RESET_LENGTH);
      pulse_register_reset(RESET_LENGTH);
    join
    model_reset();
    @(posedge reg_clk);
    #1;
    present(1'b0, 12'h017, 32'd0);
    wait_ack(ACK_LIMIT + 2, 1'b0);
    expect_equal("first read after both resets", last_rdata, 32'd0);
    read_all();
  endtask

  // Starts are swept as well as coefficient writes, because a start carried
  // out twice shows in STATUS where a repeated write would not.
  task automatic sweep_request(input int offset, input logic with_start, output logic [11:0] address,
                               output logic [31:0] value);
    int index;
    index = (offset / 1000) % 12;
    address = with_start ? 12'h001 : 12'h010 + 12'(index);
    value = with_start ? 32'h1 : 32'(16'h1000 + offset / 100);
  endtask

  task automatic end_sweep_step();
    read_register(12'h002);
    read_register(12'h004);
    settle();
    check_outputs();
    while (model_outstanding != 0) begin
      finish_pass();
    end
  endtask

  // a core reset in each cycle of a request: the request waits and is carried out after the reset
  int core_window_acks = 0;

  task automatic sweep_core_reset(input logic with_start);
    for (int offset = 0; offset < 60000; offset += 300) begin
      logic [11:0] address;
      logic [31:0] value;
      time         assert_time;
      time         release_time;
      sweep_request(offset, with_start, address, value);
      @(posedge reg_clk);
      #1;
      present(1'b1, address, value);
      fork
        wait_ack(2 * ACK_LIMIT + RESET_LENGTH / REGISTER_PERIOD + 8, 1'b0);
        begin
          #offset;
          assert_time = $time;
          pulse_core_reset(RESET_LENGTH);
          release_time = $time;
        end
      join
      model_reset();
      if (!last_acked) begin
        continue;
      end
      if (last_ack_time > release_time) begin
        checks++;
        if (last_ack_time > release_time + time'(ACK_LIMIT * REGISTER_PERIOD)) begin
          fail($sformatf("request acknowledged %0t ps after the core reset", last_ack_time - release_time));
        end
        model_write(address, value);
      end else if (last_ack_time > assert_time) begin
        // acknowledged before the core saw the reset: carried out, then cleared
        core_window_acks++;
        checks++;
        if (last_ack_time > assert_time + time'(4 * REGISTER_PERIOD)) begin
          fail($sformatf("request acknowledged %0t ps into the core reset", last_ack_time - assert_time));
        end
      end
      if (!with_start) begin
        read_register(address);
      end
      end_sweep_step();
    end
  endtask

  // a register reset in each cycle of a request: not acknowledged, carried out at most once
  task automatic sweep_register_reset(input logic with_core, input logic with_start);
    for (int offset = 0; offset < 60000; offset += 700) begin
      logic [11:0] address;
      logic [31:0] value;
      logic [31:0] expected;
      int          skew;
      time         assert_time;
      sweep_request(offset, with_start, address, value);
      skew = with_core ? $urandom_range(40000, 0) - 20000 : 0;
      @(posedge reg_clk);
      #1;
      present(1'b1, address, value);
      fork
        wait_ack(ACK_LIMIT, 1'b1);
        begin
          #offset;
          assert_time = $time;
          pulse_register_reset(RESET_LENGTH);
        end
        begin
          if (with_core) begin
            #(offset + 20000 + skew);
            pulse_core_reset(RESET_LENGTH);
          end
        end
      join
      if (last_acked && last_ack_time <= assert_time) begin
        model_write(address, value);
      end
      if (with_core) begin
        model_reset();
      end

      // the first access right after the release sees the request done once or not at all
      if (with_start) begin
        address = 12'h002;
      end
      @(posedge reg_clk);
      #1;
      present(1'b0, address, 32'd0);
      wait_ack(ACK_LIMIT + 2, 1'b0);
      expected = model_read(address);
      if (!with_core && !(last_acked && last_ack_time <= assert_time) && last_rdata !== expected) begin
        model_write(with_start ? 12'h001 : address, value);
        expected = model_read(address);
      end
      expect_equal("first read after the register reset", last_rdata, expected);
      end_sweep_step();
    end
  endtask

  // both resets, released apart, with a start presented in the first reg_clk
  // cycle after the register reset ends: the start is carried out once
  task automatic sweep_release_order();
    for (int delay = -30000; delay <= 30000; delay += 500) begin
      model_reset();
      fork
        pulse_core_reset(RESET_LENGTH + (delay > 0 ? delay : 0));
        begin
          pulse_register_reset(RESET_LENGTH + (delay < 0 ? -delay : 0));
          @(posedge reg_clk);
          #1;
          present(1'b1, 12'h001, 32'h1);
          wait_ack(ACK_LIMIT + 2 + (delay > 0 ? delay : 0) / REGISTER_PERIOD, 1'b0);
        end
      join
      if (last_acked) begin
        model_write(12'h001, 32'h1);
      end
      end_sweep_step();
    end
  endtask

  initial begin
    model_reset();

    // both resets from a random start state, at the minimum length
    #1;
    fork
      pulse_core_reset(RESET_LENGTH);
      pulse_register_reset(RESET_LENGTH);
    join

    test_map();
    test_passes();
    test_sizes();
    test_stream_error();
    test_reset_release();
    sweep_core_reset(1'b0);
    sweep_core_reset(1'b1);
    sweep_register_reset(1'b0, 1'b0);
    sweep_register_reset(1'b0, 1'b1);
    sweep_register_reset(1'b1, 1'b0);
    sweep_register_reset(1'b1, 1'b1);
    sweep_release_order();
    read_all();
    settle();
    expect_equal("material writes outstanding", commit_queue.size(), 0);

    $display("reg_clk phase %0d ps, %0d core resets acknowledged before the core saw them", phase,
             core_window_acks);
    if (errors == 0 && checks > 0) begin
      $display("PASS unit_regs: %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL unit_regs: %0d errors in %0d checks", errors, checks);
      $fatal(1, "unit_regs failed");
    end
  end

  initial begin
    #20ms;
    $display("FAIL unit_regs: time-out");
    $fatal(1, "unit_regs time-out");
  end

endmodule
