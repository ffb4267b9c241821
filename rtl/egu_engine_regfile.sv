module egu_engine_regfile #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4,
  parameter int INDEX = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   write,
  input  logic [INDEX-1:0]       write_index,
  input  logic [WIDTH-1:0]       write_data,
  output logic [DEPTH*WIDTH-1:0] entries
);

  // one clock gate per entry instead of a hold multiplexer per bit; the owner's valid bits
  // or counts qualify every entry, so the entries take no reset
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    egu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_index == INDEX'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // stored inverted: the flops have an inverting output, so the one inverter per bit moves to
    // the write data, where every entry shares it
    always_ff @(posedge entry_clk) begin
      value <= ~write_data;
    end

    assign entries[i*WIDTH +: WIDTH] = ~value;
  end

endmodule
