module egu_proof_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        differ
);

  logic [31:0] sum;
  logic [31:0] changed_sum;

  egu_fp_add u_add (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (a),
    .b     (b),
    .sum   (sum)
  );

  egu_fp_add_changed u_changed (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (a),
    .b     (b),
    .sum   (changed_sum)
  );

  assign differ = sum != changed_sum;

endmodule
