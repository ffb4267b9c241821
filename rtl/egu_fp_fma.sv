module egu_fp_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  // the data pipeline has no reset, because nothing downstream reads it without a valid

  // stage 1: unpack

  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic        product_sign;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [23:0] c_significand;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign c_zero = c[30:23] == 8'd0;
  assign a_inf = (a[30:23] == 8'hff) & (a[22:0] == 23'd0);
  assign b_inf = (b[30:23] == 8'hff) & (b[22:0] == 23'd0);
  assign c_inf = (c[30:23] == 8'hff) & (c[22:0] == 23'd0);
  assign a_nan = (a[30:23] == 8'hff) & (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hff) & (b[22:0] != 23'd0);
  assign c_nan = (c[30:23] == 8'hff) & (c[22:0] != 23'd0);
  assign product_sign = a[31] ^ b[31];
  assign a_significand = {~a_zero, a[22:0] & {23{~a_zero}}};
  assign b_significand = {~b_zero, b[22:0] & {23{~b_zero}}};
  assign c_significand = {~c_zero, c[22:0] & {23{~c_zero}}};

  // radix-4 booth rows, reduced to two by 3:2 counters. Each row carries a one above its top
  // bit in place of sign extension, and a constant row (2^50 less the sum of those ones) makes
  // the total exactly the product plus 2^50; every row stays below 2^51, so no carry is lost
  localparam int LEVELS = 6;
  localparam logic [50:0] BOOTH_CONSTANT = 51'h1555556000000;

  // rows left after a number of counter levels: 14, 10, 7, 5, 4, 3, 2
  function automatic int rows_after(int levels);
    int count;
    count = 14;
    for (int k = 0; k < levels; k++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic [26:0] multiplier;
  logic [12:0] booth_one;
  logic [12:0] booth_two;
  logic [12:0] booth_negative;
  logic [24:0] booth_magnitude [0:12];
  logic [50:0] rows [0:LEVELS][0:13];

  assign multiplier = {2'b00, b_significand, 1'b0};

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      booth_one[i] = multiplier[2 * i + 1] ^ multiplier[2 * i];
      booth_two[i] = (multiplier[2 * i + 2] & ~multiplier[2 * i + 1] & ~multiplier[2 * i])
                   | (~multiplier[2 * i + 2] & multiplier[2 * i + 1] & multiplier[2 * i]);
      booth_negative[i] = multiplier[2 * i + 2];
      booth_magnitude[i] = ({1'b0, a_significand} & {25{booth_one[i]}}) | ({a_significand, 1'b0} & {25{booth_two[i]}});
    end
  end

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      rows[0][i] = {25'd0, ~booth_negative[i], booth_magnitude[i] ^ {25{booth_negative[i]}}} << (2 * i);
      if (i > 0) begin
        rows[0][i][2 * i - 2] = booth_negative[i - 1];
      end
    end
    // the top digit is never negative, so its sign bit has no place
    rows[0][13] = BOOTH_CONSTANT;
    for (int k = 1; k <= LEVELS; k++) begin
      for (int r = 0; r < 14; r++) begin
        rows[k][r] = 51'd0;
      end
      for (int g = 0; g < rows_after(k - 1) / 3; g++) begin
        rows[k][2 * g] = rows[k - 1][3 * g] ^ rows[k - 1][3 * g + 1] ^ rows[k - 1][3 * g + 2];
        rows[k][2 * g + 1] = ((rows[k - 1][3 * g] & rows[k - 1][3 * g + 1])
                            | (rows[k - 1][3 * g] & rows[k - 1][3 * g + 2])
                            | (rows[k - 1][3 * g + 1] & rows[k - 1][3 * g + 2])) << 1;
      end
      for (int r = 0; r < rows_after(k - 1) % 3; r++) begin
        rows[k][2 * (rows_after(k - 1) / 3) + r] = rows[k - 1][3 * (rows_after(k - 1) / 3) + r];
      end
    end
  end

  // addend alignment: the addend starts two bits above the product's top and moves right by
  // ea + eb - ec - 100; an addend further left keeps that place, and the product then only
  // decides the rounding, which a sum this far apart cannot change
  logic signed [10:0] distance;
  logic               clamp;
  logic               subtract;
  logic [6:0]         shift;
  logic [225:0]       shifted;
  logic [23:0]        sticky_mask;
  logic               sticky;
  logic signed [10:0] base;

  assign distance = $signed({3'd0, a[30:23]}) + $signed({3'd0, b[30:23]}) - $signed({3'd0, c[30:23]}) - 11'sd100;
  assign clamp = a_zero | b_zero | (distance < 11'sd0 & ~c_zero);
  assign shift = clamp ? 7'd0 : (distance > 11'sd127) ? 7'd127 : distance[6:0];

  // the addend is inverted for a subtraction before it is shifted, so ones fill from the left
  assign subtract = product_sign ^ c[31];
  assign shifted = {{128{subtract}}, c_significand ^ {24{subtract}}, {74{subtract}}} >> shift;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      sticky_mask[i] = shift > 7'(i + 50);
    end
  end
  assign sticky = (c_significand & sticky_mask) != 24'd0;

  // biased exponent of a result whose leading one sits at bit 0 of the sum
  assign base = clamp ? $signed({3'd0, c[30:23]}) - 11'sd74
                      : $signed({3'd0, a[30:23]}) + $signed({3'd0, b[30:23]}) - 11'sd174;

  logic               s1_nan;
  logic               s1_inf;
  logic               s1_inf_sign;
  logic               s1_subtract;
  logic               s1_product_sign;
  logic               s1_addend_sign;
  logic [50:0]        s1_product_sum;
  logic [50:0]        s1_product_carry;
  logic [76:0]        s1_addend;
  logic signed [10:0] s1_base;

  always_ff @(posedge clk) begin
    s1_nan <= a_nan | b_nan | c_nan | (a_inf & b_zero) | (a_zero & b_inf)
            | ((a_inf | b_inf) & c_inf & (product_sign ^ c[31]));
    s1_inf <= a_inf | b_inf | c_inf;
    s1_inf_sign <= (a_inf | b_inf) ? product_sign : c[31];
    s1_subtract <= subtract;
    s1_product_sign <= product_sign;
    s1_addend_sign <= c[31];
    s1_product_sum <= rows[LEVELS][0];
    s1_product_carry <= rows[LEVELS][1];
    s1_addend <= {{2{subtract}}, shifted[97:24], sticky ^ subtract};
    s1_base <= base;
  end

  // stage 2: add

  // bit 0 is the addend's sticky bit, the product sits at bits 48 to 1; the product rows hold
  // an extra 2^51 in these units, taken out by adding ones at bits 76 to 51 above the counters
  logic [76:0] product_sum;
  logic [76:0] product_carry;
  logic [76:0] counter_sum;
  logic [76:0] counter_carry;
  logic [76:0] partial_sum;
  logic [76:0] partial_carry;

  assign product_sum = {25'd0, s1_product_sum, 1'b0};
  assign product_carry = {25'd0, s1_product_carry, 1'b0};
  assign counter_sum = product_sum ^ product_carry ^ s1_addend;
  assign counter_carry = ((product_sum & product_carry) | (product_sum & s1_addend) | (product_carry & s1_addend)) << 1;
  assign partial_sum = {~(counter_sum[76:51] ^ counter_carry[76:51]), counter_sum[50:0]};
  assign partial_carry = {counter_sum[75:51] | counter_carry[75:51], 1'b0, counter_carry[50:0]};

  // one prefix tree gives the sum and the sum plus one; with the addend inverted, the sum plus
  // one is the product minus the addend, and the inverted sum is its negation
  logic [76:0] propagate;
  logic [76:0] generate_;
  logic [76:0] group_propagate;
  logic [76:0] group_generate;
  logic [76:0] sum;
  logic [76:0] sum_plus_one;
  logic        negative;

  assign propagate = partial_sum ^ partial_carry;
  assign generate_ = partial_sum & partial_carry;

  // brent-kung prefix, an up sweep over power-of-two blocks and a down sweep filling the gaps
  always_comb begin
    group_propagate = propagate;
    group_generate = generate_;
    for (int k = 0; k < 7; k++) begin
      for (int i = (2 << k) - 1; i < 77; i += (2 << k)) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << k)]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - (1 << k)];
      end
    end
    for (int k = 5; k >= 0; k--) begin
      for (int i = (3 << k) - 1; i < 77; i += (2 << k)) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << k)]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - (1 << k)];
      end
    end
  end

  assign sum = propagate ^ {group_generate[75:0], 1'b0};
  assign sum_plus_one = propagate ^ {group_generate[75:0] | group_propagate[75:0], 1'b1};

  assign negative = s1_subtract & sum_plus_one[76];

  logic               s2_nan;
  logic               s2_inf;
  logic               s2_inf_sign;
  logic               s2_sign;
  logic               s2_zero_sign;
  logic [75:0]        s2_magnitude;
  logic signed [10:0] s2_exponent;

  always_ff @(posedge clk) begin
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_sign <= negative ? s1_addend_sign : s1_product_sign;
    s2_zero_sign <= s1_product_sign & s1_addend_sign;
    s2_magnitude <= negative ? ~sum[75:0] : s1_subtract ? sum_plus_one[75:0] : sum[75:0];
    s2_exponent <= s1_base + 11'sd75;
  end

  // stage 3: count leading zeros, normalize

  logic [127:0] padded;
  logic         empty [0:7][0:127];
  logic [6:0]   count [0:7][0:127];
  logic         zero;
  logic [6:0]   leading;
  logic [75:0]  normalized;

  assign padded = {s2_magnitude, 52'd0};

  // leading zero count as a tree of pair merges, index 0 is the most significant group
  always_comb begin
    for (int g = 0; g < 128; g++) begin
      empty[0][g] = ~padded[127 - g];
      count[0][g] = 7'd0;
    end
    for (int k = 1; k <= 7; k++) begin
      for (int g = 0; g < 128; g++) begin
        if (g < (128 >> k)) begin
          empty[k][g] = empty[k - 1][2 * g] & empty[k - 1][2 * g + 1];
          count[k][g] = empty[k - 1][2 * g] ? (count[k - 1][2 * g + 1] | 7'(1 << (k - 1))) : count[k - 1][2 * g];
        end else begin
          empty[k][g] = 1'b1;
          count[k][g] = 7'd0;
        end
      end
    end
  end

  assign zero = empty[7][0];
  assign leading = zero ? 7'd0 : count[7][0];
  assign normalized = s2_magnitude << leading;

  logic               s3_nan;
  logic               s3_inf;
  logic               s3_inf_sign;
  logic               s3_sign;
  logic               s3_zero;
  logic [23:0]        s3_significand;
  logic               s3_guard;
  logic               s3_sticky;
  logic signed [10:0] s3_exponent;

  always_ff @(posedge clk) begin
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
    s3_sign <= zero ? s2_zero_sign : s2_sign;
    s3_zero <= zero;
    s3_significand <= normalized[75:52];
    s3_guard <= normalized[51];
    s3_sticky <= normalized[50:0] != 51'd0;
    s3_exponent <= s2_exponent - $signed({4'd0, leading});
  end

  // stage 4: round, pack

  logic               round_up;
  logic               carry;
  logic [22:0]        fraction;
  logic signed [10:0] exponent_next;
  logic [7:0]         exponent_field;
  logic               tiny;
  logic               huge;
  logic [31:0]        packed_result;
  logic [31:0]        s4_result;

  assign round_up = s3_guard & (s3_sticky | s3_significand[0]);
  assign carry = round_up & (s3_significand[22:0] == 23'h7fffff);
  assign fraction = s3_significand[22:0] + {22'd0, round_up};
  assign exponent_next = s3_exponent + 11'sd1;
  assign exponent_field = carry ? exponent_next[7:0] : s3_exponent[7:0];
  assign tiny = carry ? (exponent_next <= 11'sd0) : (s3_exponent <= 11'sd0);
  assign huge = carry ? (exponent_next >= 11'sd255) : (s3_exponent >= 11'sd255);

  always_comb begin
    if (s3_nan) begin
      packed_result = 32'h7fc00000;
    end else if (s3_inf) begin
      packed_result = {s3_inf_sign, 8'hff, 23'd0};
    end else if (s3_zero || tiny) begin
      packed_result = {s3_sign, 31'd0};
    end else if (huge) begin
      packed_result = {s3_sign, 8'hff, 23'd0};
    end else begin
      packed_result = {s3_sign, exponent_field, fraction};
    end
  end

  always_ff @(posedge clk) begin
    s4_result <= packed_result;
  end

  assign result = s4_result;

endmodule
