`timescale 1ns/1ps

module shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  logic        clk;
  logic        reg_clk;
  logic        rst_n;
  logic        reg_rst_n;
  logic [63:0] plane_in_tdata;
  logic        plane_in_tvalid;
  logic        plane_in_tready;
  logic        plane_in_tlast;
  logic [63:0] plane_out_tdata;
  logic        plane_out_tvalid;
  logic        plane_out_tready;
  logic        plane_out_tlast;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  ewt_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .plane_in_tdata   (plane_in_tdata),
    .plane_in_tvalid  (plane_in_tvalid),
    .plane_in_tready  (plane_in_tready),
    .plane_in_tlast   (plane_in_tlast),
    .plane_out_tdata  (plane_out_tdata),
    .plane_out_tvalid (plane_out_tvalid),
    .plane_out_tready (plane_out_tready),
    .plane_out_tlast  (plane_out_tlast),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // both clocks come from the tester in phase
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk = !clk;
      reg_clk = !reg_clk;
    end
  end

  int scan_flops;
  int expected_length;
  int lengths [CHAINS];
  int failures;
  bit history [CHAINS][$];

  // one shift: new bits are driven after the falling edge, outputs are read
  // just before the next one
  task automatic shift(input logic [CHAINS-1:0] bits);
    @(negedge clk);
    scan_in = bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      history[chain].push_front(bits[chain]);
    end
  endtask

  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    plane_in_tdata = '0;
    plane_in_tvalid = 1'b0;
    plane_in_tlast = 1'b0;
    plane_out_tready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_in = '0;
    failures = 0;

    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "SCAN FAIL: no +scan_flops=N given");
    end
    expected_length = (scan_flops + CHAINS - 1) / CHAINS;

    // flush every chain with zeros
    for (int cycle = 0; cycle < 2 * expected_length + 16; cycle++) begin
      shift('0);
    end
    @(negedge clk);
    if ($isunknown(scan_out)) begin
      $error("SCAN FAIL: scan_out is %b after the flush", scan_out);
      failures++;
    end

    // a single one finds each chain's length
    begin
      logic [CHAINS-1:0] steady;
      logic [CHAINS-1:0] seen;
      steady = scan_out;
      seen = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lengths[chain] = 0;
      end
      shift('1);
      for (int cycle = 1; cycle <= 2 * expected_length + 16 && seen != '1; cycle++) begin
        shift('0);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (!seen[chain] && scan_out[chain] !== steady[chain]) begin
            seen[chain] = 1'b1;
            lengths[chain] = cycle;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!seen[chain]) begin
          $error("SCAN FAIL: chain %0d never passed the marker (scan_out %b)", chain, scan_out[chain]);
          failures++;
        end
      end
    end

    // a random pattern through every chain, checked bit by bit
    for (int cycle = 0; cycle < 2 * expected_length + 64; cycle++) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = $urandom_range(0, 1);
      end
      shift(bits);
      #(PERIOD_NS / 2 - 0.1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = lengths[chain];
        if (length > 0 && length < history[chain].size()) begin
          expected = history[chain][length] ^ length[0];
          if (scan_out[chain] !== expected) begin
            if (failures < 40) begin
              $error("SCAN FAIL: chain %0d cycle %0d scan_out %b expected %b", chain, cycle, scan_out[chain], expected);
            end
            failures++;
          end
        end
      end
    end

    // every scan flop is on exactly one chain, and the chains are balanced
    begin
      int total;
      int shortest;
      int longest;
      total = 0;
      shortest = lengths[0];
      longest = lengths[0];
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d length %0d", chain, lengths[chain]);
        total += lengths[chain];
        shortest = (lengths[chain] < shortest) ? lengths[chain] : shortest;
        longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      end
      $display("FIGURE scan_chains %0d", CHAINS);
      $display("FIGURE scan_flops %0d", total);
      $display("FIGURE scan_longest %0d", longest);
      if (total != scan_flops) begin
        $error("SCAN FAIL: the chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
        failures++;
      end
      if (longest - shortest > 1) begin
        $error("SCAN FAIL: chain lengths %0d to %0d are not balanced", shortest, longest);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", failures);
    end
    $finish;
  end

endmodule
