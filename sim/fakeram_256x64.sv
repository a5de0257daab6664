module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] memory [256];

  always @(posedge clk) begin
    // write replaces the word, and an unknown control spoils what it may touch
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if ($isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else begin
        memory[addr_in] <= 'x;
      end
    end

    // old word on a write, unknown after an edge without ce_in
    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
