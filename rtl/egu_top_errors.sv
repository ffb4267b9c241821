module egu_top_errors (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  error,
  output logic [15:0] count
);

  logic [2:0]  increment;
  logic [16:0] sum;

  always_comb begin
    increment = '0;
    for (int port = 0; port < 5; port++) begin
      increment = increment + {2'b00, error[port]};
    end
  end

  assign sum = {1'b0, count} + {14'h0000, increment};

  // saturating count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
