// binary16 x binary16 to binary32, exact, LATENCY 2, or 3 with the operand stage
module fp_mul16 #(
  parameter int TAG_W = 1,
  parameter bit OPERAND_STAGE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [15:0]      a,
  input  logic [15:0]      b,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [31:0]      result
);

  localparam int LATENCY = OPERAND_STAGE ? 3 : 2;

  // Operand registers by the multiplier, with the hidden bits decoded, so that
  // the product starts from local flops when the operands come from far away.
  logic [15:0] a_operand;
  logic [15:0] b_operand;
  logic        a_hidden;
  logic        b_hidden;

  if (OPERAND_STAGE) begin : g_operand
    always_ff @(posedge clk) begin
      a_operand <= a;
      b_operand <= b;
      a_hidden <= a[14:10] != 5'd0;
      b_hidden <= b[14:10] != 5'd0;
    end
  end else begin : g_direct
    assign a_operand = a;
    assign b_operand = b;
    assign a_hidden = a[14:10] != 5'd0;
    assign b_hidden = b[14:10] != 5'd0;
  end

  // operand fields
  logic        a_sign;
  logic [4:0]  a_exp;
  logic [9:0]  a_frac;
  logic        b_sign;
  logic [4:0]  b_exp;
  logic [9:0]  b_frac;

  assign a_sign = a_operand[15];
  assign a_exp = a_operand[14:10];
  assign a_frac = a_operand[9:0];
  assign b_sign = b_operand[15];
  assign b_exp = b_operand[14:10];
  assign b_frac = b_operand[9:0];

  // classification
  logic a_zero;
  logic a_inf;
  logic a_nan;
  logic b_zero;
  logic b_inf;
  logic b_nan;

  assign a_zero = !a_hidden && (a_frac == 10'd0);
  assign a_inf = (a_exp == 5'd31) && (a_frac == 10'd0);
  assign a_nan = (a_exp == 5'd31) && (a_frac != 10'd0);
  assign b_zero = !b_hidden && (b_frac == 10'd0);
  assign b_inf = (b_exp == 5'd31) && (b_frac == 10'd0);
  assign b_nan = (b_exp == 5'd31) && (b_frac != 10'd0);

  // significands and exponents, subnormals taken as exponent 1
  logic [10:0] a_sig;
  logic [10:0] b_sig;
  logic [5:0]  a_scale;
  logic [5:0]  b_scale;

  assign a_sig = {a_hidden, a_frac};
  assign b_sig = {b_hidden, b_frac};
  assign a_scale = a_hidden ? {1'b0, a_exp} : 6'd1;
  assign b_scale = b_hidden ? {1'b0, b_exp} : 6'd1;

  // stage 1: raw product
  logic [21:0] s1_product;
  logic [5:0]  s1_scale;
  logic        s1_sign;
  logic        s1_zero;
  logic        s1_inf;
  logic        s1_nan;

  always_ff @(posedge clk) begin
    s1_product <= a_sig * b_sig;
    s1_scale <= a_scale + b_scale;
    s1_sign <= a_sign ^ b_sign;
    s1_zero <= a_zero || b_zero;
    s1_inf <= a_inf || b_inf;
    s1_nan <= a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
  end

  // leading zeros of the product
  logic [4:0] zeros;

  always_comb begin
    zeros = 5'd21;
    for (int i = 0; i <= 21; i++) begin
      if (s1_product[i]) begin
        zeros = 5'(21 - i);
      end
    end
  end

  // normalise
  logic [20:0] fraction;
  logic [7:0]  exponent;

  assign fraction = 21'(s1_product << zeros);
  assign exponent = 8'd98 + {2'b00, s1_scale} - {3'b000, zeros};

  // stage 2: pack
  logic [31:0] packed_result;

  always_comb begin
    if (s1_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (s1_inf) begin
      packed_result = {s1_sign, 8'hFF, 23'd0};
    end else if (s1_zero) begin
      packed_result = {s1_sign, 31'd0};
    end else begin
      packed_result = {s1_sign, exponent, fraction, 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

  // valid and tag
  logic [LATENCY-1:0] valid_pipe;
  logic [TAG_W-1:0]   tag_pipe [LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe[0] <= in_valid;
      for (int i = 1; i < LATENCY; i++) begin
        valid_pipe[i] <= valid_pipe[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    for (int i = 1; i < LATENCY; i++) begin
      tag_pipe[i] <= tag_pipe[i-1];
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag = tag_pipe[LATENCY-1];

endmodule
