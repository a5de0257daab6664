// Shared driver and checker of the arithmetic benches. The including bench
// declares NAME, IN_W, OUT_W and LATENCY and connects the signals below.

  logic             clk = 1'b0;
  logic             rst;
  logic             in_valid;
  logic [7:0]       in_tag;
  logic [IN_W-1:0]  operands;
  logic             out_valid;
  logic [7:0]       out_tag;
  logic [OUT_W-1:0] result;

  always #5 clk = ~clk;

  // vectors
  logic [IN_W-1:0]  vector_in [$];
  logic [OUT_W-1:0] vector_out [$];

  task automatic read_vectors();
    string            path;
    int               file;
    logic [IN_W-1:0]  stimulus;
    logic [OUT_W-1:0] expected;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "%s: no +vectors= given", NAME);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "%s: cannot open %s", NAME, path);
    end
    while ($fscanf(file, "%h %h\n", stimulus, expected) == 2) begin
      vector_in.push_back(stimulus);
      vector_out.push_back(expected);
    end
    $fclose(file);
    if (vector_in.size() == 0) begin
      $fatal(1, "%s: no vectors in %s", NAME, path);
    end
  endtask

  // in-flight entries
  int   flight_index [$];
  logic [7:0] flight_tag [$];
  longint flight_due [$];
  int   retry [$];

  longint cycle = 0;
  int     passed = 0;
  int     failed = 0;
  int     reported = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string what);
    failed++;
    if (reported < 10) begin
      reported++;
      $display("%s: MISMATCH %s", NAME, what);
    end
  endtask

  task automatic check_output();
    int index;
    if (out_valid) begin
      if (flight_index.size() == 0) begin
        fail($sformatf("out_valid with nothing in flight at cycle %0d", cycle));
        return;
      end
      index = flight_index.pop_front();
      if (flight_due[0] != cycle) begin
        fail($sformatf("vector %0d came out at cycle %0d, due %0d", index, cycle, flight_due[0]));
      end else if (out_tag !== flight_tag[0]) begin
        fail($sformatf("vector %0d tag %h, expected %h", index, out_tag, flight_tag[0]));
      end else if (result !== vector_out[index]) begin
        fail($sformatf("vector %0d operands %h result %h expected %h", index, vector_in[index], result, vector_out[index]));
      end else begin
        passed++;
      end
      void'(flight_tag.pop_front());
      void'(flight_due.pop_front());
    end else if (flight_due.size() != 0 && flight_due[0] <= cycle) begin
      fail($sformatf("vector %0d missing at cycle %0d", flight_index[0], cycle));
      void'(flight_index.pop_front());
      void'(flight_tag.pop_front());
      void'(flight_due.pop_front());
    end
  endtask

  initial begin
    int next = 0;
    int index;
    int resets = 0;
    read_vectors();

    // reset with garbage at the inputs
    rst = 1'b1;
    in_valid = 1'b0;
    in_tag = '0;
    operands = '0;
    repeat (LATENCY + 4) begin
      @(negedge clk);
      in_valid = 1'($urandom);
      operands = {(IN_W / 32 + 1){$urandom}};
    end

    while (next < vector_in.size() || retry.size() != 0 || flight_index.size() != 0) begin
      @(negedge clk);
      check_output();
      if ($urandom_range(0, 3999) == 0) begin
        // a reset in mid-traffic drops everything in flight
        resets++;
        rst = 1'b1;
        in_valid = 1'($urandom);
        operands = {(IN_W / 32 + 1){$urandom}};
        while (flight_index.size() != 0) begin
          retry.push_back(flight_index.pop_front());
        end
        flight_tag.delete();
        flight_due.delete();
      end else begin
        rst = 1'b0;
        if ((next < vector_in.size() || retry.size() != 0) && $urandom_range(0, 7) != 0) begin
          if (retry.size() != 0) begin
            index = retry.pop_front();
          end else begin
            index = next;
            next++;
          end
          in_valid = 1'b1;
          in_tag = 8'($urandom);
          operands = vector_in[index];
          flight_index.push_back(index);
          flight_tag.push_back(in_tag);
          flight_due.push_back(cycle + LATENCY);
        end else begin
          in_valid = 1'b0;
          in_tag = 8'($urandom);
          operands = {(IN_W / 32 + 1){$urandom}};
        end
      end
    end

    // nothing may follow the last vector
    in_valid = 1'b0;
    repeat (LATENCY + 2) begin
      @(negedge clk);
      check_output();
    end

    if (dut.LATENCY != LATENCY) begin
      fail($sformatf("module LATENCY %0d, bench expects %0d", dut.LATENCY, LATENCY));
    end
    if (passed != vector_in.size()) begin
      fail($sformatf("%0d vectors checked of %0d", passed, vector_in.size()));
    end
    $display("%s: %0d mid-traffic resets", NAME, resets);
    $display("%s: %0d passed, %0d failed", NAME, passed, failed);
    if (failed != 0) begin
      $fatal(1, "%s: FAIL", NAME);
    end
    $finish;
  end
