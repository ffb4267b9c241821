module egu_fp_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] operand,
  output logic        busy,
  output logic        done,
  output logic [31:0] result
);

  // unpack

  logic        operand_zero;
  logic        operand_inf;
  logic        operand_nan;

  assign operand_zero = operand[30:23] == 8'd0;
  assign operand_inf = (operand[30:23] == 8'hff) & (operand[22:0] == 23'd0);
  assign operand_nan = (operand[30:23] == 8'hff) & (operand[22:0] != 23'd0);

  // two restoring steps a cycle, 26 root bits in 13 cycles; the second step is tried for both
  // outcomes of the first, which needs three times the root, kept in its own register. An even
  // exponent doubles the significand so that the exponent halves exactly

  logic               running;
  logic               rounding;
  logic [3:0]         steps;
  logic [25:0]        radicand;
  logic [27:0]        remainder;
  logic [25:0]        root;
  logic [27:0]        root_triple;
  logic [7:0]         exponent;
  logic               sign;
  logic               nan;
  logic               inf;
  logic               zero;
  logic               done_pulse;
  logic [31:0]        result_value;

  logic [31:0]        partial;
  logic [29:0]        single;
  logic [31:0]        after_one;
  logic [31:0]        after_zero;
  logic               first_bit;
  logic               second_bit;
  logic [27:0]        next_remainder;
  logic [27:0]        triple_plus_one;
  logic [27:0]        triple_plus_two;
  logic [27:0]        next_triple;

  assign partial = {remainder, radicand[25:22]};
  assign single = {remainder, radicand[25:24]} - {2'd0, root, 2'b01};
  assign after_one = partial - ({1'b0, root_triple, 3'b000} + 32'd9);
  assign after_zero = partial - {3'd0, root, 3'b001};
  assign first_bit = ~single[29];
  assign second_bit = first_bit ? ~after_one[31] : ~after_zero[31];

  always_comb begin
    case ({first_bit, second_bit})
      2'b11: next_remainder = after_one[27:0];
      2'b10: next_remainder = {single[25:0], radicand[23:22]};
      2'b01: next_remainder = after_zero[27:0];
      default: next_remainder = partial[27:0];
    endcase
  end

  // three times the new root is four times the old triple plus 0, 3, 6 or 9
  assign triple_plus_one = root_triple + 28'd1;
  assign triple_plus_two = root_triple + 28'd2;

  always_comb begin
    case ({first_bit, second_bit})
      2'b11: next_triple = {triple_plus_two[25:0], 2'd1};
      2'b10: next_triple = {triple_plus_one[25:0], 2'd2};
      2'b01: next_triple = {root_triple[25:0], 2'd3};
      default: next_triple = {root_triple[25:0], 2'd0};
    endcase
  end

  // round; no radicand has a root within 2^-24 below 2, so rounding never carries into the
  // exponent

  logic               round_up;
  logic [22:0]        fraction;
  logic [31:0]        packed_result;

  assign round_up = root[1] & (root[0] | (remainder != 28'd0) | root[2]);
  assign fraction = root[24:2] + {22'd0, round_up};

  always_comb begin
    if (nan) begin
      packed_result = 32'h7fc00000;
    end else if (inf) begin
      packed_result = {1'b0, 8'hff, 23'd0};
    end else if (zero) begin
      packed_result = {sign, 31'd0};
    end else begin
      packed_result = {1'b0, exponent, fraction};
    end
  end

  // control and datapath registers; a start while busy begins a new root

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      rounding <= 1'b0;
      steps <= 4'd0;
      radicand <= 26'd0;
      remainder <= 28'd0;
      root <= 26'd0;
      root_triple <= 28'd0;
      exponent <= 8'd0;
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
      radicand <= operand[23] ? {2'b01, operand[22:0], 1'b0} : {1'b1, operand[22:0], 2'b00};
      remainder <= 28'd0;
      root <= 26'd0;
      root_triple <= 28'd0;
      exponent <= 8'(({1'b0, operand[30:23]} + 9'd127) >> 1);
      sign <= operand[31];
      nan <= operand_nan | (operand[31] & ~operand_zero);
      inf <= operand_inf & ~operand[31];
      zero <= operand_zero;
      done_pulse <= 1'b0;
    end else if (running) begin
      radicand <= {radicand[21:0], 4'd0};
      remainder <= next_remainder;
      root <= {root[23:0], first_bit, second_bit};
      root_triple <= next_triple;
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
