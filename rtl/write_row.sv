module write_row (
  input  logic         clk,
  input  logic         core_write,
  input  logic         stream_write,
  input  logic [127:0] core_data,
  input  logic [127:0] stream_data,
  output logic [127:0] core_copy,
  output logic [127:0] stream_copy
);

  // copies by one row of banks, loaded on a grant to a bank of the row
  always_ff @(posedge clk) begin
    if (core_write) begin
      core_copy <= core_data;
    end
    if (stream_write) begin
      stream_copy <= stream_data;
    end
  end

endmodule
