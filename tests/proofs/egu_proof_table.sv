module egu_proof_table #(
  parameter int ASSUME = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [4:0][31:0]      arrival_row,
  input  logic [4:0]            head_valid,
  input  logic [4:0][31:0]      head_row,
  input  logic [4:0][15:0]      head_match,
  input  logic [4:0][3:0]       head_beat,
  input  logic [4:0][1:0]       head_dims,
  input  logic [4:0]            head_parity,
  input  logic [4:0][15:0]      stage_slot,
  input  logic [4:0]            grant,
  input  logic [15:0]           pick_slot,
  input  logic [3:0]            pick_beat,
  input  logic [24:0]           pick_entry,
  input  logic [4:0][4:0][14:0] entry_header,
  input  logic                  finish_valid,
  input  logic [15:0]           finish_slot,
  input  logic                  drained_valid,
  input  logic [3:0]            drained_slot,
  input  logic                  done_valid,
  input  logic [3:0]            done_slot,
  input  logic [3:0]            drain_slot,
  output logic                  bad
);

  localparam int OUTPUTS = 80 + 16 + 16 + 32 + 5 * 5 + 80 + 25 + 16 + 16 + 32 + 2 + 1 + 16;

  logic [OUTPUTS-1:0] outputs [2];
  logic [15:0][1:0]   state;
  logic [15:0]        allocating;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [4:0][15:0] arrival_match;
    logic [15:0]      allocating;
    logic [15:0]      freeing;
    logic [31:0]      allocated_row;
    logic [4:0]       head_first;
    logic [4:0]       head_present;
    logic [4:0]       head_joinable;
    logic [4:0][15:0] head_slot;
    logic [4:0][4:0]  stage_slot_hit;
    logic [4:0]       head_written;
    logic [4:0]       head_finishing;
    logic [15:0]      free_entries;
    logic [15:0]      allocate_slot;
    logic [31:0]      drain_row;
    logic [1:0]       drain_dims;
    logic             drain_parity;
    logic [15:0]      drain_written;
    logic [15:0][1:0] state;

    if (copy == 0) begin : g_original
      egu_row_table u_table (.*, .probe_state(state));
    end else begin : g_changed
      egu_row_table_changed u_table (.*, .probe_state(state));
    end

    assign outputs[copy] = {arrival_match, allocating, freeing, allocated_row, head_first, head_present, head_joinable,
                            head_written, head_finishing, head_slot, stage_slot_hit, free_entries, allocate_slot,
                            drain_row, drain_dims, drain_parity, drain_written};
  end

  assign state = g_copy[0].state;
  assign allocating = g_copy[0].allocating;

  // inputs as the rest of the bank drives them
  // 1: slot 14 is never picked, because revision 1's reserve never allocates it
  // 2: a new row takes a free entry, and the drain reports only the entry it drained
  logic allowed;
  logic held;

  always_comb begin
    allowed = 1'b1;
    if (ASSUME == 1) begin
      allowed = !pick_slot[14];
    end
    if (ASSUME == 2) begin
      allowed = !(|(allocating & ~free_of(state))) && (!drained_valid || state[drained_slot] == 2'd2);
    end
  end

  function automatic logic [15:0] free_of(logic [15:0][1:0] entries);
    for (int slot = 0; slot < 16; slot++) begin
      free_of[slot] = entries[slot] == 2'd0;
    end
  endfunction

  initial held = 1'b0;

  always_ff @(posedge clk) begin
    held <= held | !allowed;
  end

  assign bad = (outputs[0] != outputs[1]) & allowed & !held;

endmodule
