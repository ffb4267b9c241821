module egu_engine_port #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space,

  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             ready
);

  // the port register and a spare behind it; the producer pushes only while the spare is
  // empty, so ready reaches only the two valid bits and the port register's load enable
  logic             spare_valid;
  logic [WIDTH-1:0] spare;
  logic             out_load;
  logic             spare_clk;

  assign space = !spare_valid;
  assign out_load = (ready || !valid) && (spare_valid || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      valid <= spare_valid || push || (valid && !ready);
      spare_valid <= !ready && (spare_valid || (push && valid));
    end
  end

  // ready comes from the other level late in the cycle, so the port register takes a load
  // enable at its data pins rather than a clock gate, whose enable must settle a tree earlier
  always_ff @(posedge clk) begin
    if (out_load) begin
      data <= spare_valid ? spare : push_data;
    end
  end

  // the spare loads on every push behind a full port register and counts only if that one holds
  egu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (push && valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= push_data;
  end

endmodule
