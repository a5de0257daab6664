`timescale 1ps / 1ps

module tb_wrappers;

  logic clk = 1'b0;

  initial begin
    forever begin
      #357 clk = !clk;
    end
  end

  int errors = 0;
  int checks = 0;
  logic four_state;
  logic unknown_probe;

  task automatic expect_equal(input string what, input logic [255:0] seen, input logic [255:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("ERROR %0t ps: %s is %h, expected %h", $time, what, seen, expected);
    end
  endtask

  // memories
  logic         scan_en = 1'b0;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [255:0] wdata = '0;
  logic [127:0] window_rdata;
  logic [63:0]  index_rdata;
  logic [255:0] table_rdata;

  sram_256x128 window (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata[127:0]),
    .rdata   (window_rdata)
  );

  sram_256x64 index (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata[63:0]),
    .rdata   (index_rdata)
  );

  sram_64x256 material (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr[5:0]),
    .wdata   (wdata),
    .rdata   (table_rdata)
  );

  task automatic cycle(input logic enable, input logic write, input logic [7:0] address, input logic [255:0] data);
    @(negedge clk);
    ce = enable;
    we = write;
    addr = address;
    wdata = data;
    @(posedge clk);
    #1;
  endtask

  function automatic logic [255:0] pattern(input int seed);
    return {8{32'(seed) * 32'h9e37_79b9}};
  endfunction

  // clock gate
  logic en = 1'b0;
  logic test_en = 1'b0;
  logic gclk;
  int   gated_edges = 0;

  clock_gate gate (
    .clk     (clk),
    .en      (en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always @(posedge gclk) begin
    gated_edges++;
  end

  initial begin
    unknown_probe = 1'bx;
    four_state = $isunknown(unknown_probe);

    // a write replaces the word and reads back the old one
    cycle(1'b1, 1'b1, 8'd5, pattern(1));
    cycle(1'b1, 1'b1, 8'd5, pattern(2));
    expect_equal("window old word", 256'(window_rdata), 256'(pattern(1)) & {128'd0, {128{1'b1}}});
    expect_equal("index old word", 256'(index_rdata), 256'(pattern(1)) & {192'd0, {64{1'b1}}});
    expect_equal("table old word", table_rdata, pattern(1));
    cycle(1'b1, 1'b0, 8'd5, '0);
    expect_equal("window word", 256'(window_rdata), 256'(pattern(2)) & {128'd0, {128{1'b1}}});
    expect_equal("table word", table_rdata, pattern(2));

    // the word stays over idle cycles and another address
    cycle(1'b1, 1'b1, 8'd37, pattern(3));
    cycle(1'b1, 1'b0, 8'd5, '0);
    expect_equal("table word kept", table_rdata, pattern(2));
    expect_equal("index word kept", 256'(index_rdata), 256'(pattern(2)) & {192'd0, {64{1'b1}}});
    cycle(1'b1, 1'b0, 8'd37, '0);
    expect_equal("table second word", table_rdata, pattern(3));
    expect_equal("window second word", 256'(window_rdata), 256'(pattern(3)) & {128'd0, {128{1'b1}}});

    // the macro gate passes no edge without ce, so the read data stays
    cycle(1'b0, 1'b1, 8'd5, pattern(4));
    expect_equal("window word over a cycle without ce", 256'(window_rdata), 256'(pattern(3)) & {128'd0, {128{1'b1}}});
    expect_equal("index word over a cycle without ce", 256'(index_rdata), 256'(pattern(3)) & {192'd0, {64{1'b1}}});
    expect_equal("table word over a cycle without ce", table_rdata, pattern(3));
    cycle(1'b1, 1'b0, 8'd5, '0);
    expect_equal("word after a write without ce", table_rdata, pattern(2));

    // scan enable opens the macro gate, and the model's read data is unknown after an edge without ce
    scan_en = 1'b1;
    cycle(1'b0, 1'b1, 8'd5, pattern(4));
    scan_en = 1'b0;
    if (four_state) begin
      checks++;
      if (!$isunknown(window_rdata) || !$isunknown(table_rdata)) begin
        errors++;
        $display("ERROR %0t ps: read data known after an edge without ce", $time);
      end
    end
    cycle(1'b1, 1'b0, 8'd5, '0);
    expect_equal("word after a scan edge without ce", table_rdata, pattern(2));

    // clock gate passes whole pulses only
    @(negedge clk);
    gated_edges = 0;
    en = 1'b1;
    repeat (4) @(negedge clk);
    en = 1'b0;
    repeat (4) @(negedge clk);
    expect_equal("gated edges", 256'(gated_edges), 256'd4);

    @(posedge clk);
    #100;
    en = 1'b1;
    checks++;
    if (gclk !== 1'b0) begin
      errors++;
      $display("ERROR %0t ps: enable opened the gate while the clock was high", $time);
    end
    @(posedge clk);
    #100;
    expect_equal("gated clock after an enabled low phase", 256'(gclk), 256'd1);
    en = 1'b0;
    #100;
    expect_equal("gated clock held to the end of the pulse", 256'(gclk), 256'd1);
    @(posedge clk);
    #100;
    expect_equal("gated clock after a disabled low phase", 256'(gclk), 256'd0);
    @(negedge clk);
    test_en = 1'b1;
    gated_edges = 0;
    repeat (3) @(negedge clk);
    expect_equal("gated edges in test", 256'(gated_edges), 256'd3);

    if (errors == 0 && checks > 0) begin
      $display("PASS unit_wrappers: %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL unit_wrappers: %0d errors in %0d checks", errors, checks);
      $fatal(1, "unit_wrappers failed");
    end
  end

endmodule
