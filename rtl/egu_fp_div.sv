module egu_fp_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [31:0] result
);

  // unpack

  logic        dividend_zero;
  logic        divisor_zero;
  logic        dividend_inf;
  logic        divisor_inf;
  logic        dividend_nan;
  logic        divisor_nan;

  assign dividend_zero = dividend[30:23] == 8'd0;
  assign divisor_zero = divisor[30:23] == 8'd0;
  assign dividend_inf = (dividend[30:23] == 8'hff) & (dividend[22:0] == 23'd0);
  assign divisor_inf = (divisor[30:23] == 8'hff) & (divisor[22:0] == 23'd0);
  assign dividend_nan = (dividend[30:23] == 8'hff) & (dividend[22:0] != 23'd0);
  assign divisor_nan = (divisor[30:23] == 8'hff) & (divisor[22:0] != 23'd0);

  // a dividend significand below the divisor's is doubled, so the quotient lies in [1, 2)
  logic        dividend_low;

  assign dividend_low = dividend[22:0] < divisor[22:0];

  // two restoring steps a cycle, 26 quotient bits in 13 cycles; the second step is tried for
  // both outcomes of the first, with three times the divisor kept from the start

  logic               running;
  logic               rounding;
  logic [3:0]         steps;
  logic [25:0]        remainder;
  logic [23:0]        divisor_significand;
  logic [25:0]        divisor_triple;
  logic [25:0]        quotient;
  logic signed [9:0]  exponent;
  logic               sign;
  logic               nan;
  logic               inf;
  logic               zero;
  logic               done_pulse;
  logic [31:0]        result_value;

  logic [27:0]        single;
  logic [27:0]        after_one;
  logic [27:0]        after_zero;
  logic               first_bit;
  logic               second_bit;
  logic [25:0]        next_remainder;

  assign single = {2'd0, remainder} - {4'd0, divisor_significand};
  assign after_one = {1'b0, remainder, 1'b0} - {2'd0, divisor_triple};
  assign after_zero = {1'b0, remainder, 1'b0} - {4'd0, divisor_significand};
  assign first_bit = ~single[27];
  assign second_bit = first_bit ? ~after_one[27] : ~after_zero[27];

  always_comb begin
    case ({first_bit, second_bit})
      2'b11: next_remainder = {after_one[24:0], 1'b0};
      2'b10: next_remainder = {single[23:0], 2'b00};
      2'b01: next_remainder = {after_zero[24:0], 1'b0};
      default: next_remainder = {remainder[23:0], 2'b00};
    endcase
  end

  // round

  logic [23:0]        significand;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic [22:0]        fraction;
  logic [31:0]        packed_result;

  // the remainder register holds twice the last partial remainder
  assign significand = quotient[25:2];
  assign guard = quotient[1];
  assign sticky = quotient[0] | (remainder != 26'd0);

  // a quotient of 24-bit significands is never within 2^-24 below 2, so rounding never
  // carries into the exponent
  assign round_up = guard & (sticky | significand[0]);
  assign fraction = significand[22:0] + {22'd0, round_up};

  always_comb begin
    if (nan) begin
      packed_result = 32'h7fc00000;
    end else if (inf) begin
      packed_result = {sign, 8'hff, 23'd0};
    end else if (zero || exponent <= 10'sd0) begin
      packed_result = {sign, 31'd0};
    end else if (exponent >= 10'sd255) begin
      packed_result = {sign, 8'hff, 23'd0};
    end else begin
      packed_result = {sign, exponent[7:0], fraction};
    end
  end

  // control and datapath registers; a start while busy begins a new division

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      rounding <= 1'b0;
      steps <= 4'd0;
      remainder <= 26'd0;
      divisor_significand <= 24'd0;
      divisor_triple <= 26'd0;
      quotient <= 26'd0;
      exponent <= 10'sd0;
      sign <= 1'b0;
      nan <= 1'b0;
      inf <= 1'b0;
      zero <= 1'b0;
      done_pulse <= 1'b0;
      result_value <= 32'd0;
    end else if (start) begin
      running <= 1'b1;
      rounding <= 1'b0;
      steps <= 4'd0;
      remainder <= dividend_low ? {1'b0, ~dividend_zero, dividend[22:0], 1'b0} : {2'd0, ~dividend_zero, dividend[22:0]};
      divisor_significand <= {~divisor_zero, divisor[22:0]};
      divisor_triple <= {2'd0, ~divisor_zero, divisor[22:0]} + {1'b0, ~divisor_zero, divisor[22:0], 1'b0};
      quotient <= 26'd0;
      exponent <= $signed({2'd0, dividend[30:23]}) - $signed({2'd0, divisor[30:23]}) + (dividend_low ? 10'sd126 : 10'sd127);
      sign <= dividend[31] ^ divisor[31];
      nan <= dividend_nan | divisor_nan | (dividend_zero & divisor_zero) | (dividend_inf & divisor_inf);
      inf <= dividend_inf | divisor_zero;
      zero <= dividend_zero | divisor_inf;
      done_pulse <= 1'b0;
    end else if (running) begin
      remainder <= next_remainder;
      quotient <= {quotient[23:0], first_bit, second_bit};
      steps <= steps + 4'd1;
      if (steps == 4'd12) begin
        running <= 1'b0;
        rounding <= 1'b1;
      end
    end else if (rounding) begin
      rounding <= 1'b0;
      done_pulse <= 1'b1;
      result_value <= packed_result;
    end else begin
      done_pulse <= 1'b0;
    end
  end

  assign busy = running | rounding;
  assign done = done_pulse;
  assign result = result_value;

endmodule
