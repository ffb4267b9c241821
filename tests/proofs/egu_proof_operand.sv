module egu_proof_operand #(
  parameter logic [31:0] CHANGED = 32'h8000_0400
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] gradient,
  output logic        differ
);

  logic [31:0] sum;
  logic [31:0] changed_sum;

  // the first beat of an instance adds its gradient to -0.0
  egu_fp_add u_add (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (32'h8000_0000),
    .b     (gradient),
    .sum   (sum)
  );

  egu_fp_add u_changed (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (CHANGED),
    .b     (gradient),
    .sum   (changed_sum)
  );

  assign differ = sum != changed_sum;

endmodule
