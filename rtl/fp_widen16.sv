// binary16 to binary32, exact, combinational
module fp_widen16 (
  input  logic [15:0] a,
  output logic [31:0] result
);

  // operand fields
  logic       sign;
  logic [4:0] exp;
  logic [9:0] frac;

  assign sign = a[15];
  assign exp = a[14:10];
  assign frac = a[9:0];

  // normalise a subnormal
  logic [3:0] zeros;
  logic [9:0] sub_frac;

  always_comb begin
    zeros = 4'd9;
    for (int i = 0; i <= 9; i++) begin
      if (frac[i]) begin
        zeros = 4'(9 - i);
      end
    end
  end

  assign sub_frac = 10'({frac, 1'b0} << zeros);

  // pack
  always_comb begin
    if (exp == 5'd31) begin
      result = (frac != 10'd0) ? 32'h7FC0_0000 : {sign, 8'hFF, 23'd0};
    end else if (exp != 5'd0) begin
      result = {sign, {3'b000, exp} + 8'd112, frac, 13'd0};
    end else if (frac != 10'd0) begin
      result = {sign, 8'd112 - {4'd0, zeros}, sub_frac, 13'd0};
    end else begin
      result = {sign, 31'd0};
    end
  end

endmodule
