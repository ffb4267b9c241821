module egu_reset_stage (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  always_ff @(posedge clk) begin
    if (!reset_n_in) begin
      reset_n_out <= 1'b0;
    end else begin
      reset_n_out <= 1'b1;
    end
  end

endmodule
