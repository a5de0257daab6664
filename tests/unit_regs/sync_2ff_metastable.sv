module sync_2ff #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;
  logic late;
  int   late_percent = 50;

  initial begin
    void'($value$plusargs("sync_late_percent=%d", late_percent));
  end

  // a change at the input may resolve one edge late, as a metastable first stage can,
  // and +sync_late_percent=100 makes every crossing take its longest time
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
      late <= 1'b0;
    end else begin
      if (d != stage1 && !late && $urandom_range(99, 0) < late_percent) begin
        late <= 1'b1;
      end else begin
        stage1 <= d;
        late <= 1'b0;
      end
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
