// Pipelined IEEE 754 binary64 adder, round to nearest even.
//
// We order the operands by magnitude, shift the smaller one right with guard,
// round and sticky bits, add or subtract, normalise with a leading-zero count
// and round by adding one to the packed exponent and fraction, so a carry out
// of the fraction moves into the exponent by itself. Subnormals are kept by
// never normalising below the smallest exponent. Every NaN result is the one
// canonical quiet NaN, and an exact zero sum is +0 unless both inputs are -0.
module rae_fp64_add (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic        out_valid,
  output logic [63:0] out_sum
);

  localparam int DEPTH = 4;

  localparam logic [63:0] QUIET_NAN = 64'h7FF8_0000_0000_0000;

  // valid pipeline
  logic [DEPTH-1:0] valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-2:0], in_valid};
    end
  end

  assign out_valid = valid_q[DEPTH-1];

  // ---------------------------------------------------------------------------
  // Stage 1: classify, order by magnitude, exponent difference

  logic        a_sign;
  logic        b_sign;
  logic [10:0] a_exp;
  logic [10:0] b_exp;
  logic [51:0] a_frac;
  logic [51:0] b_frac;

  assign a_sign = in_a[63];
  assign b_sign = in_b[63];
  assign a_exp  = in_a[62:52];
  assign b_exp  = in_b[62:52];
  assign a_frac = in_a[51:0];
  assign b_frac = in_b[51:0];

  logic a_normal;
  logic b_normal;
  logic a_top;
  logic b_top;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_normal = |a_exp;
  assign b_normal = |b_exp;
  assign a_top    = &a_exp;
  assign b_top    = &b_exp;
  assign a_nan    = a_top & (|a_frac);
  assign b_nan    = b_top & (|b_frac);
  assign a_inf    = a_top & ~(|a_frac);
  assign b_inf    = b_top & ~(|b_frac);

  // Subnormals use exponent 1 with no hidden bit.
  logic [10:0] a_exp_eff;
  logic [10:0] b_exp_eff;

  assign a_exp_eff = {a_exp[10:1], a_exp[0] | ~a_normal};
  assign b_exp_eff = {b_exp[10:1], b_exp[0] | ~b_normal};

  // The encoding orders magnitudes like unsigned integers, subnormals included.
  logic swap;

  assign swap = in_b[62:0] > in_a[62:0];

  logic [10:0] diff_ab;
  logic [10:0] diff_ba;
  logic [10:0] diff;
  logic [5:0]  shift_d;

  assign diff_ab = a_exp_eff - b_exp_eff;
  assign diff_ba = b_exp_eff - a_exp_eff;
  assign diff    = swap ? diff_ba : diff_ab;
  assign shift_d = (|diff[10:6]) ? 6'd63 : diff[5:0];

  logic        big_sign_d;
  logic [10:0] big_exp_d;
  logic [52:0] big_sig_d;
  logic [52:0] small_sig_d;

  assign big_sign_d  = swap ? b_sign : a_sign;
  assign big_exp_d   = swap ? b_exp_eff : a_exp_eff;
  assign big_sig_d   = swap ? {b_normal, b_frac} : {a_normal, a_frac};
  assign small_sig_d = swap ? {a_normal, a_frac} : {b_normal, b_frac};

  // An infinity is always the larger operand, so its sign is the big sign.
  logic        s1_sub;
  logic        s1_big_sign;
  logic        s1_zero_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic [10:0] s1_big_exp;
  logic [52:0] s1_big_sig;
  logic [52:0] s1_small_sig;
  logic [5:0]  s1_shift;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_sub       <= a_sign ^ b_sign;
      s1_big_sign  <= big_sign_d;
      s1_zero_sign <= a_sign & b_sign;
      s1_nan       <= a_nan | b_nan | (a_inf & b_inf & (a_sign ^ b_sign));
      s1_inf       <= a_inf | b_inf;
      s1_big_exp   <= big_exp_d;
      s1_big_sig   <= big_sig_d;
      s1_small_sig <= small_sig_d;
      s1_shift     <= shift_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: align the smaller operand, add or subtract

  logic [55:0] small_ext;
  logic [55:0] aligned;
  logic [55:0] lost_mask;
  logic        sticky;

  assign small_ext = {s1_small_sig, 3'b000};
  assign aligned   = small_ext >> s1_shift;
  assign lost_mask = ~({56{1'b1}} << s1_shift);
  assign sticky    = |(small_ext & lost_mask);

  // Sum layout: [56] carry, [55] hidden bit, [54:3] fraction, [2:0] guard, round, sticky.
  logic [56:0] big_term;
  logic [56:0] small_term;
  logic [56:0] sum_d;
  logic        unused_carry_in;

  assign big_term   = {1'b0, s1_big_sig, 3'b000};
  assign small_term = {1'b0, aligned[55:1], aligned[0] | sticky} ^ {57{s1_sub}};

  // The low bit carries the +1 of the two's complement into a single adder.
  assign {sum_d, unused_carry_in} = {big_term, 1'b1} + {small_term, s1_sub};

  // A marker bit caps the normalising shift so that the exponent stays at 1 or above.
  logic [55:0] marker_d;

  assign marker_d = 56'({1'b1, 56'd0} >> s1_big_exp);

  logic        s2_big_sign;
  logic        s2_zero_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic [10:0] s2_big_exp;
  logic [56:0] s2_sum;
  logic [55:0] s2_marker;

  always_ff @(posedge clk) begin
    if (valid_q[0]) begin
      s2_big_sign  <= s1_big_sign;
      s2_zero_sign <= s1_zero_sign;
      s2_nan       <= s1_nan;
      s2_inf       <= s1_inf;
      s2_big_exp   <= s1_big_exp;
      s2_sum       <= sum_d;
      s2_marker    <= marker_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: leading-zero count and normalise

  // Ones below the sum make the count of an all-zero sum 57.
  logic [63:0] count_in;
  logic [5:0]  lead;

  assign count_in = {s2_sum | {1'b0, s2_marker}, 7'h7F};

  // Count tree, pairs of groups merged per level
  always_comb begin
    logic [63:0] any [7];
    logic [5:0]  zeros [7][64];

    for (int i = 0; i < 64; i++) begin
      any[0][i]   = count_in[i];
      zeros[0][i] = 6'd0;
    end

    for (int level = 1; level < 7; level++) begin
      for (int i = 0; i < 64; i++) begin
        any[level][i]   = 1'b0;
        zeros[level][i] = 6'd0;
      end
      for (int i = 0; i < (64 >> level); i++) begin
        any[level][i] = any[level-1][2*i+1] | any[level-1][2*i];
        if (any[level-1][2*i+1]) begin
          zeros[level][i] = zeros[level-1][2*i+1];
        end else begin
          zeros[level][i] = zeros[level-1][2*i] | (6'd1 << (level - 1));
        end
      end
    end

    lead = zeros[6][0];
  end

  // Shift by the high count bits first, since the tree settles them first.
  logic [56:0] normal;

  always_comb begin
    normal = s2_sum;
    for (int k = 5; k >= 0; k--) begin
      if (lead[k]) begin
        normal = normal << (1 << k);
      end
    end
  end

  logic [10:0] norm_exp_d;
  logic        overflow_d;

  assign norm_exp_d = s2_big_exp + 11'd1 - {5'd0, lead};
  assign overflow_d = s2_sum[56] & (s2_big_exp == 11'h7FE);

  logic        s3_big_sign;
  logic        s3_zero_sign;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_overflow;
  logic        s3_zero;
  logic [10:0] s3_exp;
  logic [52:0] s3_sig;
  logic        s3_round;
  logic        s3_sticky;

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      s3_big_sign  <= s2_big_sign;
      s3_zero_sign <= s2_zero_sign;
      s3_nan       <= s2_nan;
      s3_inf       <= s2_inf;
      s3_overflow  <= overflow_d;
      s3_zero      <= ~(|s2_sum);
      s3_exp       <= norm_exp_d;
      s3_sig       <= normal[56:4];
      s3_round     <= normal[3];
      s3_sticky    <= |normal[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: round and pack

  // Without the hidden bit the result is subnormal and its exponent field is 0.
  logic [62:0] packed_sum;
  logic        round_up;
  logic [62:0] rounded;

  assign packed_sum = {s3_exp & {11{s3_sig[52]}}, s3_sig[51:0]};
  assign round_up   = s3_round & (s3_sticky | s3_sig[0]);
  assign rounded    = packed_sum + {62'd0, round_up};

  logic [63:0] result_d;

  always_comb begin
    if (s3_nan) begin
      result_d = QUIET_NAN;
    end else if (s3_inf | s3_overflow) begin
      result_d = {s3_big_sign, 11'h7FF, 52'd0};
    end else if (s3_zero) begin
      result_d = {s3_zero_sign, 63'd0};
    end else begin
      result_d = {s3_big_sign, rounded};
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      out_sum <= result_d;
    end
  end

endmodule
