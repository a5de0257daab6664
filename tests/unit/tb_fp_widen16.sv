module tb_fp_widen16;

  logic [15:0] a;
  logic [31:0] result;
  logic [31:0] expected [65536];
  int          passed = 0;
  int          failed = 0;

  fp_widen16 dut (
    .a      (a),
    .result (result)
  );

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "fp_widen16: no +vectors= given");
    end
    for (int i = 0; i < 65536; i++) begin
      expected[i] = 32'hxxxx_xxxx;
    end
    $readmemh(path, expected);

    // every binary16 value
    for (int i = 0; i < 65536; i++) begin
      a = 16'(i);
      #1;
      if (result === expected[i]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("fp_widen16: MISMATCH %h gives %h, expected %h", a, result, expected[i]);
        end
      end
    end
    $display("fp_widen16: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fp_widen16: FAIL");
    end
    $finish;
  end

endmodule
