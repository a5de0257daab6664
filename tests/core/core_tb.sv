`timescale 1ns/1ps

module core_tb;

  localparam int MEMORY_WORDS = 1 << 16;
  localparam int HEADER_WORDS = 16;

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
  wire [15:0] scan_out;

  ewt_tile #(.LANES(`LANES)) dut (
    .clk(clk), .rst_n(rst_n),
    .plane_in_tdata(plane_in_tdata), .plane_in_tvalid(plane_in_tvalid),
    .plane_in_tready(plane_in_tready), .plane_in_tlast(plane_in_tlast),
    .plane_out_tdata(plane_out_tdata), .plane_out_tvalid(plane_out_tvalid),
    .plane_out_tready(plane_out_tready), .plane_out_tlast(plane_out_tlast),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_we(reg_we),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  always #0.357 clk = ~clk;
  always #5.0 reg_clk = ~reg_clk;

  logic [63:0] memory [0:MEMORY_WORDS-1];
  int nx, ny, nz, passes, writes, flags, groups, in_per_pass, out_per_pass;
  int errors = 0;
  int in_withhold = 0;
  int out_withhold = 0;
  int seed = 1;
  longint cycle = 0;
  longint first_out = -1;
  longint last_out = -1;
  longint ready_cycles = 0;
  longint window_ready = 0;
  int out_index = 0;
  int in_index = 0;
  int total_in, total_out;
  string name;

  function automatic int in_base(int pass);
    return HEADER_WORDS + 12 + 4 * writes + pass * (in_per_pass + out_per_pass);
  endfunction

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do @(posedge reg_clk); while (!reg_ack);
    read = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // sender
  always @(posedge clk) begin
    if (plane_in_tvalid && plane_in_tready) begin
      in_index = in_index + 1;
    end
    if (!plane_in_tvalid || plane_in_tready) begin
      // flag bit 1 holds the second pass's input until the first pass has completed
      if (in_index < total_in && !((flags & 2) != 0 && in_index >= in_per_pass && out_index < out_per_pass)
          && ($urandom % 100) >= in_withhold) begin
        int pass;
        int beat;
        pass = in_index / in_per_pass;
        beat = in_index % in_per_pass;
        plane_in_tvalid <= 1'b1;
        plane_in_tdata <= memory[in_base(pass) + beat];
        plane_in_tlast <= (beat % (groups * 19)) == groups * 19 - 1;
      end else begin
        plane_in_tvalid <= 1'b0;
      end
    end
  end

  // receiver
  always @(posedge clk) begin
    if (plane_out_tvalid && plane_out_tready) begin
      int pass;
      int beat;
      logic [63:0] expected;
      pass = out_index / out_per_pass;
      beat = out_index % out_per_pass;
      expected = memory[in_base(pass) + in_per_pass + beat];
      if (first_out < 0) begin
        first_out = cycle;
        window_ready = 0;
      end
      last_out = cycle;
      if (plane_out_tdata !== expected) begin
        int plane;
        int group;
        int inner;
        plane = beat / (groups * 18);
        group = (beat % (groups * 18)) / 18;
        inner = beat % 18;
        errors++;
        if (errors <= 400) begin
          $display("MISMATCH pass %0d plane %0d group %0d field %0d half %0d: got %h expected %h",
                   pass, plane, group, inner / 2, inner % 2, plane_out_tdata, expected);
        end
      end
      if (plane_out_tlast !== ((beat % (groups * 18)) == groups * 18 - 1)) begin
        errors++;
        $display("TLAST wrong at beat %0d", out_index);
      end
      out_index = out_index + 1;
    end
    if (first_out >= 0 && plane_out_tready) begin
      window_ready = window_ready + 1;
    end
    plane_out_tready <= ($urandom % 100) >= out_withhold;
  end

  // shadow of every window word: written since its slot took its plane
  bit written [16][256];
  int read_errors = 0;

  always @(posedge clk) begin
    if (dut.rst) begin
      for (int slot = 0; slot < 16; slot++) begin
        for (int a = 0; a < 256; a++) begin
          written[slot][a] = 1'b0;
        end
      end
    end else if (dut.freeze_control && dut.u_ctrl.in_take) begin
      for (int a = 0; a < 256; a++) begin
        written[dut.in_slot][a] = 1'b0;
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_shadow
    localparam int GROUP = (b >= 5) ? 2 : ((b >= 2) ? 1 : 0);

    always @(posedge clk) begin
      if (cycle > 4 && !dut.rst) begin
        for (int m = 0; m < 2; m++) begin
          if (dut.freeze_bank[GROUP] && dut.g_bank[b].u_bank.ce_q[m]) begin
            int slot;
            int a;
            slot = 8 * m + b;
            a = dut.g_bank[b].u_bank.address_q[m];
            if (dut.g_bank[b].u_bank.we_q[m]) begin
              written[slot][a] = 1'b1;
            end else if (!written[slot][a] && dut.u_ctrl.slot_valid[slot]) begin
              read_errors++;
              errors++;
              if (read_errors <= 10) begin
                $display("READ BEFORE WRITE at %0d: slot %0d address %0d", cycle, slot, a);
              end
            end
          end
        end
      end
    end
  end

  // macro clock pins: an edge exactly when the chip enable is high and the
  // group's gate is open, counted at the pins and compared in the low phase
  localparam int MACROS = 18;

  wire [MACROS-1:0] macro_pin;
  wire [MACROS-1:0] macro_ce;
  wire [MACROS-1:0] macro_open;

  for (genvar b = 0; b < 8; b++) begin : g_macro_clock
    localparam int GROUP = (b >= 5) ? 2 : ((b >= 2) ? 1 : 0);

    for (genvar m = 0; m < 2; m++) begin : g_pin
      assign macro_pin[2 * b + m] = dut.g_bank[b].u_bank.g_macro[m].u_sram.macro.clk;
      assign macro_ce[2 * b + m] = dut.g_bank[b].u_bank.g_macro[m].u_sram.macro.ce_in;
      assign macro_open[2 * b + m] = dut.freeze_bank[GROUP] | dut.rst;
    end
  end

  assign macro_pin[16] = dut.u_update.u_index.macro.clk;
  assign macro_ce[16] = dut.u_update.u_index.macro.ce_in;
  assign macro_open[16] = dut.freeze_update | dut.rst;
  assign macro_pin[17] = dut.u_update.u_table.macro.clk;
  assign macro_ce[17] = dut.u_update.u_table.macro.ce_in;
  assign macro_open[17] = dut.freeze_table | dut.rst;

  int macro_edges [MACROS];
  logic [MACROS-1:0] edge_due = '0;
  logic [MACROS-1:0] edge_ce = '0;
  logic [MACROS-1:0] edge_open = '0;
  int clock_errors = 0;

  for (genvar n = 0; n < MACROS; n++) begin : g_edge_count
    always @(posedge macro_pin[n]) begin
      macro_edges[n] = macro_edges[n] + 1;
    end
  end

  always @(posedge clk) begin
    edge_ce = macro_ce;
    edge_open = macro_open;
    edge_due = macro_ce & macro_open;
  end

  always @(negedge clk) begin
    for (int n = 0; n < MACROS; n++) begin
      if (cycle > 4 && macro_edges[n] != int'(edge_due[n])) begin
        clock_errors++;
        errors++;
        if (clock_errors <= 10) begin
          $display("MACRO CLOCK WRONG at %0d: macro %0d saw %0d edges, chip enable %b, group gate open %b",
                   cycle, n, macro_edges[n], edge_ce[n], edge_open[n]);
        end
      end
      macro_edges[n] = 0;
    end
  end

  // trace of write-backs and lane results for comparing runs
  int trace = 0;
  always @(posedge clk) begin
    if (trace != 0 && dut.rst == 0) begin
      if (dut.wb_req && dut.wb_gnt) begin
        $display("WB slot %0d address %0d data %h", dut.wb_slot, dut.wb_address, dut.wb_data);
      end
      for (int l = 0; l < `LANES; l++) begin
        if (dut.result_valid[l] && trace > 1) begin
          $display("LANE tag %h value %h", dut.result_tag[l][7:0], dut.result_value[l]);
        end
      end
      if (dut.u_ctrl.frame_start && trace > 3) begin
        $display("FRAME %0d v %0d g %0d in %0d taken %0d done %b gd %0d valid %h depth %b s %0d/%0d",
                 cycle, $signed(dut.u_ctrl.v_plane), dut.u_ctrl.v_group, dut.u_ctrl.in_plane,
                 dut.u_ctrl.taken_slot, dut.u_ctrl.taken_done, dut.u_ctrl.in_groups_done,
                 dut.u_ctrl.slot_valid, dut.u_ctrl.v_depth, $signed(dut.u_ctrl.s_plane), dut.u_ctrl.s_group);
      end
      if (dut.u_ctrl.in_take && trace > 3) begin
        $display("TAKE %0d plane %0d", cycle, dut.u_ctrl.in_plane);
      end
      if (dut.u_ctrl.flush_now && trace > 3) begin
        $display("FLUSH %0d plane %0d", cycle, dut.u_ctrl.in_plane);
      end
      if (dut.tap_valid[0] && trace > 2) begin
        $display("TAP0 tag %h taps %h", dut.tap_tag[0][7:0], dut.taps[0]);
      end
    end
  end

  initial begin
    logic [31:0] status;
    void'($value$plusargs("trace=%d", trace));
    if (!$value$plusargs("case=%s", name)) name = "smallest_one";
    void'($value$plusargs("in_withhold=%d", in_withhold));
    void'($value$plusargs("out_withhold=%d", out_withhold));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh({"tests/cases/", name, ".hex"}, memory);
    nx = int'(memory[0]);
    ny = int'(memory[1]);
    nz = int'(memory[2]);
    passes = int'(memory[3]);
    writes = int'(memory[4]);
    flags = int'(memory[5]);
    groups = nx * ny / 8;
    in_per_pass = nz * groups * 19;
    out_per_pass = nz * groups * 18;
    total_in = 0;
    total_out = passes * out_per_pass;
    $display("case %s: %0d x %0d x %0d, %0d passes, %0d table writes", name, nx, ny, nz, passes, writes);
    #40;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #100;
    reg_write(12'h004, nx);
    reg_write(12'h005, ny);
    reg_write(12'h006, nz);
    for (int n = 0; n < 12; n++) begin
      reg_write(12'h010 + 12'(n), 32'(memory[HEADER_WORDS + n]));
    end
    for (int w = 0; w < writes; w++) begin
      int base;
      base = HEADER_WORDS + 12 + 4 * w;
      for (int k = 0; k < 6; k++) begin
        logic [63:0] pair;
        pair = memory[base + 1 + k / 2];
        reg_write(12'h020 + 12'(k), (k % 2 == 0) ? pair[31:0] : pair[63:32]);
      end
      reg_write(12'h026, 32'(memory[base]));
    end
    for (int p = 0; p < passes; p++) begin
      if (p >= 1) begin
        do begin
          reg_access(1'b0, 12'h002, 32'd0, status);
        end while (status[1]);
      end
      reg_write(12'h001, 32'd1);
      total_in = (p + 1) * in_per_pass;
    end
    fork
      begin
        wait (out_index == total_out);
      end
      begin
        #(2000000);
        $display("TIMEOUT: %0d of %0d beats out, %0d of %0d in", out_index, total_out, in_index, total_in);
        errors++;
      end
    join_any
    if (out_index == total_out) begin
      real cells;
      real ideal;
      cells = real'(total_out) / 18.0 * 8.0;
      ideal = cells * 18.0 / `LANES;
      $display("cycles first to last out %0d, ready %0d, rate %0.2f%% of ideal, %0.2f%% of ready-scaled",
               last_out - first_out + 1, window_ready, 100.0 * ideal / real'(last_out - first_out + 1),
               100.0 * ideal / real'(window_ready));
    end
    #1000;
    if (errors == 0) $display("CORE PASS");
    else $display("CORE FAIL %0d errors", errors);
    $finish;
  end

endmodule
