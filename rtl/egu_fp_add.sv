module egu_fp_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // the data pipeline has no reset, because nothing downstream reads it without a valid

  // stage 1: unpack, order, align

  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic        a_normal;
  logic        b_normal;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        a_below;
  logic        exponent_swap;
  logic        exponent_equal;
  logic [8:0]  a_minus_b;
  logic [8:0]  b_minus_a;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [23:0] shift_source;
  logic [49:0] shifted;
  logic [23:0] sticky_mask;
  logic        sticky;
  logic [26:0] aligned;

  assign a_nan = (a[30:23] == 8'hff) & (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hff) & (b[22:0] != 23'd0);
  assign a_inf = (a[30:23] == 8'hff) & (a[22:0] == 23'd0);
  assign b_inf = (b[30:23] == 8'hff) & (b[22:0] == 23'd0);
  assign a_normal = a[30:23] != 8'd0;
  assign b_normal = b[30:23] != 8'd0;
  assign a_significand = {a_normal, a[22:0] & {23{a_normal}}};
  assign b_significand = {b_normal, b[22:0] & {23{b_normal}}};

  // a subnormal compares below every normal, so the raw fields order the operands
  assign a_below = a[30:0] < b[30:0];

  // the shifter follows the exponents alone, and the full compare only settles equal exponents
  assign a_minus_b = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign b_minus_a = {1'b0, b[30:23]} - {1'b0, a[30:23]};
  assign exponent_swap = a_minus_b[8];
  assign exponent_equal = a[30:23] == b[30:23];
  assign distance = exponent_swap ? b_minus_a[7:0] : a_minus_b[7:0];
  assign shift = (distance[7:5] != 3'd0) ? 5'd31 : distance[4:0];
  assign shift_source = exponent_swap ? a_significand : b_significand;
  assign shifted = {shift_source, 26'd0} >> shift;

  // sticky from a mask of the bits that fall below the round position
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      sticky_mask[i] = (distance[7:5] != 3'd0) | (distance[4:0] > 5'(i + 2));
    end
  end
  assign sticky = (shift_source & sticky_mask) != 24'd0;

  always_comb begin
    if (exponent_equal) begin
      aligned = {a_below ? a_significand : b_significand, 3'd0};
    end else begin
      aligned = {shifted[49:24], sticky};
    end
  end

  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_subtract;
  logic        s1_large_sign;
  logic        s1_zero_sign;
  logic [7:0]  s1_large_exponent;
  logic [23:0] s1_large_significand;
  logic [26:0] s1_small_aligned;

  // the smaller operand is stored inverted for a subtraction, so stage 2 is one carry chain
  always_ff @(posedge clk) begin
    s1_nan <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
    s1_inf <= a_inf | b_inf;
    s1_inf_sign <= a_inf ? a[31] : b[31];
    s1_subtract <= a[31] ^ b[31];
    s1_large_sign <= a_below ? b[31] : a[31];
    s1_zero_sign <= a[31] & b[31];
    s1_large_exponent <= exponent_swap ? b[30:23] : a[30:23];
    s1_large_significand <= a_below ? b_significand : a_significand;
    s1_small_aligned <= aligned ^ {27{a[31] ^ b[31]}};
  end

  // stage 2: add

  logic [27:0] total;

  assign total = {1'b0, s1_large_significand, 3'd0} + {s1_subtract, s1_small_aligned} + {27'd0, s1_subtract};

  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_large_sign;
  logic        s2_zero_sign;
  logic [8:0]  s2_exponent;
  logic [8:0]  s2_exponent_next;
  logic [27:0] s2_total;

  always_ff @(posedge clk) begin
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_large_sign <= s1_large_sign;
    s2_zero_sign <= s1_zero_sign;
    s2_exponent <= {1'b0, s1_large_exponent} + 9'd1;
    s2_exponent_next <= {1'b0, s1_large_exponent} + 9'd2;
    s2_total <= total;
  end

  // stage 3: count leading zeros, normalize, round, pack

  logic [31:0] padded;
  logic        empty [0:5][0:31];
  logic [4:0]  count [0:5][0:31];
  logic        zero;
  logic        sign;
  logic [4:0]  leading;

  assign padded = {s2_total, 4'd0};

  // leading zero count as a tree of pair merges, index 0 is the most significant group
  always_comb begin
    for (int g = 0; g < 32; g++) begin
      empty[0][g] = ~padded[31 - g];
      count[0][g] = 5'd0;
    end
    for (int k = 1; k <= 5; k++) begin
      for (int g = 0; g < 32; g++) begin
        if (g < (32 >> k)) begin
          empty[k][g] = empty[k - 1][2 * g] & empty[k - 1][2 * g + 1];
          count[k][g] = empty[k - 1][2 * g] ? (count[k - 1][2 * g + 1] | 5'(1 << (k - 1))) : count[k - 1][2 * g];
        end else begin
          empty[k][g] = 1'b1;
          count[k][g] = 5'd0;
        end
      end
    end
  end

  assign zero = empty[5][0];
  assign leading = zero ? 5'd0 : count[5][0];
  assign sign = zero ? s2_zero_sign : s2_large_sign;

  // a shift of three or more comes only from a close subtraction, which is exact, so rounding
  // looks at three windows of the raw sum and the full shifter runs beside it
  logic [25:0] window;
  logic        round_up;
  logic        carry;
  logic [22:0] rounded;
  logic [27:0] normalized;
  logic        exact;
  logic [22:0] fraction;
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_next;
  logic [7:0]  exponent_field;
  logic        tiny;
  logic        huge;
  logic [31:0] packed_sum;
  logic [31:0] s3_sum;

  always_comb begin
    if (s2_total[27]) begin
      window = {s2_total[27:3], s2_total[2:0] != 3'd0};
    end else if (s2_total[26]) begin
      window = {s2_total[26:2], s2_total[1:0] != 2'd0};
    end else begin
      window = s2_total[25:0];
    end
  end

  assign round_up = window[1] & (window[0] | window[2]);
  assign carry = round_up & (window[24:2] == 23'h7fffff);
  assign rounded = window[24:2] + {22'd0, round_up};

  assign normalized = s2_total << leading;
  assign exact = s2_total[27:25] == 3'd0;
  assign fraction = exact ? normalized[26:4] : rounded;

  // both exponents are formed early and the rounding carry picks one
  assign exponent = $signed({1'b0, s2_exponent}) - $signed({5'd0, leading});
  assign exponent_next = $signed({1'b0, s2_exponent_next}) - $signed({5'd0, leading});
  assign exponent_field = carry ? exponent_next[7:0] : exponent[7:0];
  assign tiny = carry ? (exponent_next <= 10'sd0) : (exponent <= 10'sd0);
  assign huge = carry ? (exponent_next >= 10'sd255) : (exponent >= 10'sd255);

  always_comb begin
    if (s2_nan) begin
      packed_sum = 32'h7fc00000;
    end else if (s2_inf) begin
      packed_sum = {s2_inf_sign, 8'hff, 23'd0};
    end else if (zero || tiny) begin
      packed_sum = {sign, 31'd0};
    end else if (huge) begin
      packed_sum = {sign, 8'hff, 23'd0};
    end else begin
      packed_sum = {sign, exponent_field, fraction};
    end
  end

  always_ff @(posedge clk) begin
    s3_sum <= packed_sum;
  end

  assign sum = s3_sum;

endmodule
