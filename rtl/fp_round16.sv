// binary32 to binary16, round to nearest even, LATENCY 1
module fp_round16 #(
  parameter int TAG_W = 1,
  parameter bit LOAD_ON_VALID = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [31:0]      a,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [15:0]      result
);

  localparam int LATENCY = 1;

  // With LOAD_ON_VALID the stage loads only when a valid item enters it, and
  // holds while idle, because its contents are read only with the valid.
  logic load;

  assign load = LOAD_ON_VALID ? in_valid : 1'b1;

  // operand fields
  logic       sign;
  logic [7:0] exp;
  logic       is_nan;
  logic       is_inf;
  logic       overflow;
  logic       tiny;

  assign sign = a[31];
  assign exp = a[30:23];
  assign is_nan = (exp == 8'hFF) && (a[22:0] != 23'd0);
  assign is_inf = exp == 8'hFF;
  assign overflow = exp >= 8'd143;
  assign tiny = exp <= 8'd112;

  // Binary32 subnormals need no path of their own: with exponent 0 they take
  // the largest shift and round to zero, which is their correct result.

  // subnormal results shift right by 113 - exp, at most 12
  logic [3:0]  shift;
  logic [34:0] shifted;
  logic [4:0]  exp_field;

  always_comb begin
    if (!tiny) begin
      shift = 4'd0;
    end else if (exp <= 8'd101) begin
      shift = 4'd12;
    end else begin
      shift = 4'(8'd113 - exp);
    end
  end

  assign shifted = 35'({exp != 8'd0, a[22:0], 12'd0} >> shift);
  assign exp_field = tiny ? 5'd0 : 5'(exp - 8'd112);

  // round, a carry out of the fraction moves into the exponent
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [14:0] rounded;

  assign guard = shifted[24];
  assign sticky = shifted[23:0] != 24'd0;
  assign round_up = guard && (sticky || shifted[25]);
  assign rounded = {exp_field, shifted[34:25]} + {14'd0, round_up};

  // pack
  always_ff @(posedge clk) begin
    if (load) begin
      if (is_nan) begin
        result <= 16'h7E00;
      end else if (is_inf || overflow) begin
        result <= {sign, 15'h7C00};
      end else begin
        result <= {sign, rounded};
      end
    end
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
    if (load) begin
      tag_pipe[0] <= in_tag;
    end
    for (int i = 1; i < LATENCY; i++) begin
      tag_pipe[i] <= tag_pipe[i-1];
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag = tag_pipe[LATENCY-1];

endmodule
