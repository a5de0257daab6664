// binary16 x binary32, round to nearest even, LATENCY 3
module fp_mul16x32 #(
  parameter int TAG_W = 1,
  parameter bit LOAD_ON_VALID = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [15:0]      a,
  input  logic [31:0]      b,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [31:0]      result
);

  localparam int LATENCY = 3;

  // stage loads
  // With LOAD_ON_VALID a stage loads only when a valid item enters it, and an
  // idle stage holds its old contents, because they are read only with the
  // valid of their item.
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] load;

  assign load = LOAD_ON_VALID ? {valid_pipe[LATENCY-2:0], in_valid} : '1;

  // A subnormal binary32 operand is taken as don't-care and the product is
  // assumed to stay in the normal range, because the arithmetic of the tile
  // never produces either in binary32.

  // classification
  logic a_zero;
  logic a_inf;
  logic a_nan;
  logic b_zero;
  logic b_inf;
  logic b_nan;

  assign a_zero = a[14:0] == 15'd0;
  assign a_inf = (a[14:10] == 5'd31) && (a[9:0] == 10'd0);
  assign a_nan = (a[14:10] == 5'd31) && (a[9:0] != 10'd0);
  assign b_zero = b[30:23] == 8'd0;
  assign b_inf = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);

  // significands, a subnormal binary16 normalised from exponent 1
  logic [10:0] a_sig;
  logic [4:0]  a_scale;
  logic [3:0]  a_zeros;

  assign a_sig = {a[14:10] != 5'd0, a[9:0]};
  assign a_scale = (a[14:10] == 5'd0) ? 5'd1 : a[14:10];

  always_comb begin
    a_zeros = 4'd10;
    for (int i = 0; i <= 10; i++) begin
      if (a_sig[i]) begin
        a_zeros = 4'(10 - i);
      end
    end
  end

  // stage 1: normalised operands
  logic [10:0] s1_a_sig;
  logic [22:0] s1_b_frac;
  logic [8:0]  s1_exp;
  logic        s1_sign;
  logic        s1_zero;
  logic        s1_inf;
  logic        s1_nan;

  always_ff @(posedge clk) begin
    if (load[0]) begin
      s1_a_sig <= a_sig << a_zeros;
      s1_b_frac <= b[22:0];
      s1_exp <= {4'd0, a_scale} + {1'b0, b[30:23]} - {5'd0, a_zeros};
      s1_sign <= a[15] ^ b[31];
      s1_zero <= a_zero || b_zero;
      s1_inf <= a_inf || b_inf;
      s1_nan <= a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
    end
  end

  // stage 2: two partial products, so that no stage holds the whole multiplier
  logic [22:0] product_high;
  logic [22:0] product_low;
  logic [8:0]  s2_exp;
  logic        s2_sign;
  logic        s2_zero;
  logic        s2_inf;
  logic        s2_nan;

  always_ff @(posedge clk) begin
    if (load[1]) begin
      product_high <= s1_a_sig * {1'b1, s1_b_frac[22:12]};
      product_low <= s1_a_sig * s1_b_frac[11:0];
      s2_exp <= s1_exp;
      s2_sign <= s1_sign;
      s2_zero <= s1_zero;
      s2_inf <= s1_inf;
      s2_nan <= s1_nan;
    end
  end

  // full product, its low twelve bits are those of the low part
  logic [22:0] upper;

  assign upper = product_high + {12'd0, product_low[22:12]};

  // normalise, the leading one is at bit 34 or 33
  logic [23:0] normal;
  logic [7:0]  exponent;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [30:0] rounded;

  always_comb begin
    if (upper[22]) begin
      normal = {upper[21:0], product_low[11:10]};
      exponent = 8'(s2_exp - 9'd14);
      sticky = product_low[9:0] != 10'd0;
    end else begin
      normal = {upper[20:0], product_low[11:9]};
      exponent = 8'(s2_exp - 9'd15);
      sticky = product_low[8:0] != 9'd0;
    end
  end

  assign guard = normal[0];
  assign round_up = guard && (sticky || normal[1]);
  assign rounded = {exponent, normal[23:1]} + {30'd0, round_up};

  // stage 3: pack
  logic [31:0] packed_result;

  always_comb begin
    if (s2_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (s2_inf) begin
      packed_result = {s2_sign, 8'hFF, 23'd0};
    end else if (s2_zero) begin
      packed_result = {s2_sign, 31'd0};
    end else begin
      packed_result = {s2_sign, rounded};
    end
  end

  always_ff @(posedge clk) begin
    if (load[2]) begin
      result <= packed_result;
    end
  end

  // valid and tag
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
    if (load[0]) begin
      tag_pipe[0] <= in_tag;
    end
    for (int i = 1; i < LATENCY; i++) begin
      if (load[i]) begin
        tag_pipe[i] <= tag_pipe[i-1];
      end
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag = tag_pipe[LATENCY-1];

endmodule
