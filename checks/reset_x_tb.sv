`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CORE_HALF = 0.357ns;
  localparam realtime REGISTER_HALF = 5ns;
  localparam realtime RESET_FALL = 0.1ns;
  localparam realtime RESET_LENGTH = 40ns;
  localparam realtime OBSERVE = 60ns;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [63:0] plane_in_tdata = 'x;
  logic        plane_in_tvalid = 1'b0;
  logic        plane_in_tready;
  logic        plane_in_tlast = 1'bx;
  logic [63:0] plane_out_tdata;
  logic        plane_out_tvalid;
  logic        plane_out_tready = 1'b0;
  logic        plane_out_tlast;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'bx;
  logic [11:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ewt_tile dut (.*);

  always #CORE_HALF clk = !clk;
  always #REGISTER_HALF reg_clk = !reg_clk;

  // ready held low, held high, or toggled at random
  string ready_mode;
  int unsigned seed;
  int unsigned ready_changes = 0;
  logic next_ready;
  initial begin
    if (!$value$plusargs("ready=%s", ready_mode)) begin
      ready_mode = "low";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!(ready_mode inside {"low", "high", "random"})) begin
      $fatal(1, "RESET X ERROR: +ready=%s, expected low, high or random", ready_mode);
    end
    plane_out_tready = ready_mode == "high";
    if (ready_mode == "random") begin
      void'($urandom(seed));
      forever begin
        @(negedge clk);
        next_ready = 1'($urandom_range(1));
        if (next_ready != plane_out_tready) begin
          ready_changes++;
        end
        plane_out_tready = next_ready;
      end
    end
  end

  // Both resets fall before the first clock edge, so that the asynchronous
  // assertion also acts on a random start, and last exactly the minimum length.
  int unsigned unknown_outputs = 0;
  int unsigned samples = 0;
  bit released = 1'b0;
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #RESET_FALL;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = 1'b1;
    $display("RESET X: both resets released at %0t, plane_out_tready %s", $realtime, ready_mode);
  end

  task automatic check_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_outputs++;
      if (unknown_outputs <= 20) begin
        $error("RESET X FAIL: %s is %b at %0t", name, value, $realtime);
      end
    end
  endtask

  // No pass is started and no request is made, so the handshakes must stay low.
  int unsigned busy_outputs = 0;
  task automatic check_idle(string name, logic value);
    if (value !== 1'b0) begin
      busy_outputs++;
      if (busy_outputs <= 20) begin
        $error("RESET X FAIL: %s is %b at %0t with no pass and no request", name, value, $realtime);
      end
    end
  endtask

  // control outputs, on every falling edge after release
  always @(negedge clk) begin
    if (released) begin
      samples++;
      check_known("plane_in_tready", 64'(plane_in_tready));
      check_known("plane_out_tvalid", 64'(plane_out_tvalid));
      check_known("plane_out_tlast", 64'(plane_out_tlast));
      check_known("scan_out", 64'(scan_out));
      check_idle("plane_in_tready", plane_in_tready);
      check_idle("plane_out_tvalid", plane_out_tvalid);
    end
  end

  always @(negedge reg_clk) begin
    if (released) begin
      check_known("reg_ack", 64'(reg_ack));
      check_idle("reg_ack", reg_ack);
    end
  end

  // The snapshot holds every net of the design at the end, for the replica and clock gate enable checks.
  string snapshot;
  initial begin
    if (!$value$plusargs("snapshot=%s", snapshot)) begin
      snapshot = "reset_x.vcd";
    end
    #(RESET_FALL + RESET_LENGTH + OBSERVE);
    $dumpfile(snapshot);
    $dumpvars(0, dut);
    #1ps;
    $dumpflush;
    $display("RESET X: plane_out_tready changed %0d times", ready_changes);
    if (samples == 0) begin
      $error("RESET X FAIL: no output was sampled after release");
    end
    if (unknown_outputs > 0 || busy_outputs > 0) begin
      $error("RESET X FAIL: %0d unknown and %0d raised control output samples in %0d cycles",
             unknown_outputs, busy_outputs, samples);
    end else begin
      $display("RESET X outputs: known and idle in all %0d cycles after release", samples);
    end
    $finish;
  end

endmodule
