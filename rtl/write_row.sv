module write_row (
  input  logic         clk,
  input  logic [127:0] core_data,
  input  logic [127:0] stream_data,
  output logic [127:0] core_copy,
  output logic [127:0] stream_copy
);

  // copies by one row of banks, loaded every cycle
  always_ff @(posedge clk) begin
    core_copy <= core_data;
    stream_copy <= stream_data;
  end

endmodule
