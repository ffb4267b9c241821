module egu_engine_regfile #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4,
  parameter int INDEX = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   write,
  input  logic [INDEX-1:0]       write_index,
  input  logic [WIDTH-1:0]       write_data,
  output logic [DEPTH*WIDTH-1:0] entries
);

  // one clock gate per entry instead of a hold multiplexer per bit
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    // the gate also opens in reset, so that the entry clears
    egu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write && write_index == INDEX'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign entries[i*WIDTH +: WIDTH] = value;
  end

endmodule
