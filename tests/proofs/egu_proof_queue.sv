module egu_proof_queue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          in_valid,
  input  logic [174:0]  in_flit,
  input  logic [15:0]   arrival_match,
  input  logic [15:0]   allocating,
  input  logic [15:0]   freeing,
  input  logic [31:0]   allocated_row,
  input  logic          pop,
  output logic          bad
);

  localparam int OUTPUTS = 32 + 1 + 5 + 32 + 16 + 4 + 2 + 1 + 5 * 175;

  logic [OUTPUTS-1:0] outputs [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [31:0]       arrival_row;
    logic              head_valid;
    logic [4:0]        head_pointer;
    logic [31:0]       head_row;
    logic [15:0]       head_match;
    logic [3:0]        head_beat;
    logic [1:0]        head_dims;
    logic              head_parity;
    logic [4:0][174:0] entry_flit;

    if (copy == 0) begin : g_original
      egu_bank_queue u_queue (.*);
    end else begin : g_changed
      egu_bank_queue_changed u_queue (.*);
    end

    assign outputs[copy] = {arrival_row, head_valid, head_pointer, head_row, head_match, head_beat, head_dims,
                            head_parity, entry_flit};
  end

  // the row table's entries in use and its inputs to the queue: a new row takes a free entry, the
  // engine frees only an entry in use, and an arriving beat's match names the entry allocated in
  // that cycle or entries in use and not being freed
  logic [15:0] in_use;
  logic        allowed;
  logic        held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
    end else begin
      in_use <= (in_use | allocating) & ~freeing;
    end
  end

  assign allowed = !(|(allocating & in_use)) && !(|(freeing & ~in_use))
                   && !(|(arrival_match & ~allocating & ~(in_use & ~freeing)));

  initial held = 1'b0;

  always_ff @(posedge clk) begin
    held <= held | !allowed;
  end

  assign bad = (outputs[0] != outputs[1]) & allowed & !held;

endmodule
