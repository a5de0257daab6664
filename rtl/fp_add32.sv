// binary32 + binary32, round to nearest even, LATENCY 3
module fp_add32 #(
  parameter int TAG_W = 1,
  parameter bit LOAD_ON_VALID = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [31:0]      a,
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

  // Subnormal operands are taken as don't-care and results are assumed to stay
  // in the normal range, because the arithmetic of the tile never produces
  // either in binary32.

  // classification
  logic a_inf;
  logic a_nan;
  logic b_inf;
  logic b_nan;

  assign a_inf = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_inf = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);

  // order by magnitude
  logic        swap;
  logic [31:0] larger;
  logic [30:0] smaller;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  distance;

  assign swap = a[30:0] < b[30:0];
  assign larger = swap ? b : a;
  assign smaller = swap ? a[30:0] : b[30:0];
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];
  assign distance = swap ? b_minus_a : a_minus_b;

  // stage 1: ordered operands
  logic        s1_sign;
  logic [7:0]  s1_exp;
  logic [23:0] s1_larger;
  logic [23:0] s1_smaller;
  logic [4:0]  s1_shift;
  logic        s1_subtract;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge clk) begin
    if (load[0]) begin
      s1_sign <= larger[31];
      s1_exp <= larger[30:23];
      s1_larger <= {larger[30:23] != 8'd0, larger[22:0]};
      s1_smaller <= {smaller[30:23] != 8'd0, smaller[22:0]};
      s1_shift <= (distance > 8'd27) ? 5'd27 : distance[4:0];
      s1_subtract <= a[31] ^ b[31];
      s1_nan <= a_nan || b_nan || (a_inf && b_inf && (a[31] ^ b[31]));
      s1_inf <= a_inf || b_inf;
      s1_inf_sign <= a_inf ? a[31] : b[31];
    end
  end

  // align the smaller significand, three extra bits with sticky at the bottom
  logic [53:0] smaller_wide;
  logic [26:0] aligned;

  assign smaller_wide = {s1_smaller, 3'b000, 27'd0} >> s1_shift;
  assign aligned = {smaller_wide[53:28], smaller_wide[27] || (smaller_wide[26:0] != 27'd0)};

  // significand sum, leading one at bit 27, 26 or 25 unless cancelled
  logic [27:0] sum;

  assign sum = s1_subtract ? {1'b0, s1_larger, 3'b000} - {1'b0, aligned}
                           : {1'b0, s1_larger, 3'b000} + {1'b0, aligned};

  // stage 2: raw sum
  logic        s2_sign;
  logic [7:0]  s2_exp;
  logic [27:0] total;
  logic        s2_subtract;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge clk) begin
    if (load[1]) begin
      s2_sign <= s1_sign;
      s2_exp <= s1_exp;
      total <= sum;
      s2_subtract <= s1_subtract;
      s2_nan <= s1_nan;
      s2_inf <= s1_inf;
      s2_inf_sign <= s1_inf_sign;
    end
  end

  // far path: shift by at most two, then round
  logic [26:0] far_normal;
  logic [7:0]  far_exp;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [30:0] far_result;

  always_comb begin
    if (total[27]) begin
      far_normal = total[26:0];
      far_exp = s2_exp + 8'd1;
    end else if (total[26]) begin
      far_normal = {total[25:0], 1'b0};
      far_exp = s2_exp;
    end else begin
      far_normal = {total[24:0], 2'b00};
      far_exp = s2_exp - 8'd1;
    end
  end

  assign guard = far_normal[3];
  assign sticky = far_normal[2:0] != 3'd0;
  assign round_up = guard && (sticky || far_normal[4]);
  assign far_result = {far_exp, far_normal[26:4]} + {30'd0, round_up};

  // near path: cancellation of close operands, exact, so no rounding
  logic [4:0]  zeros;
  logic [22:0] near_fraction;
  logic [7:0]  near_exp;

  always_comb begin
    zeros = 5'd25;
    for (int i = 0; i <= 24; i++) begin
      if (total[i]) begin
        zeros = 5'(24 - i);
      end
    end
  end

  assign near_fraction = total[23:1] << zeros;
  assign near_exp = s2_exp - 8'd2 - {3'b000, zeros};

  // stage 3: select and pack
  logic        cancelled;
  logic        zero_sum;
  logic [31:0] packed_result;

  assign cancelled = total[27:25] == 3'b000;
  assign zero_sum = total == 28'd0;

  always_comb begin
    if (s2_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (s2_inf) begin
      packed_result = {s2_inf_sign, 8'hFF, 23'd0};
    end else if (zero_sum) begin
      packed_result = {s2_sign && !s2_subtract, 31'd0};
    end else if (cancelled) begin
      packed_result = {s2_sign, near_exp, near_fraction};
    end else begin
      packed_result = {s2_sign, far_result};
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
