module egu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // no reset on either stage, so the raw reset pin can be synchronized too
  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk) begin
    meta <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule
