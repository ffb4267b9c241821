module egu_bank_accumulate (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic [4:0][15:0]        head_slot,
  input  logic [4:0][3:0]         head_beat,
  input  logic [4:0]              head_present,
  input  logic [4:0]              head_written,
  input  logic [4:0]              head_finishing,
  input  logic [4:0][4:0]         head_pointer,
  input  logic [15:0]             allocate_slot,
  input  logic [4:0][4:0]         stage_slot_hit,
  input  logic [4:0]              head_valid,
  output logic [4:0]              head_busy,
  output logic [4:0][15:0]        window_slot,

  input  logic [4:0]              grant,
  input  logic                    picking,
  input  logic [4:0][4:0][174:0]  entry_flit,

  input  logic [6:0]              drain_address,
  output logic [1:0]              pick_pair,
  output logic [1:0]              read_enable,
  output logic [1:0][6:0]         read_address,
  input  logic [1:0][127:0]       read_data,
  output logic [1:0]              write_enable,
  output logic [6:0]              write_address,
  output logic [127:0]            write_data,

  output logic [15:0]             pick_slot,
  output logic [3:0]              pick_beat,
  output logic [24:0]             pick_entry,

  output logic                    finish_valid,
  output logic [15:0]             finish_slot
);

  // stage index 0 is R, then A1, A2, A3 and W
  logic [4:0]         stage_valid;
  logic [4:0][15:0]   stage_slot;
  logic [4:0][3:0]    stage_beat;
  logic [4:0]         stage_finishing;

  // address window
  genvar port;
  genvar stage;
  genvar entry;

  logic [4:0][4:0]    hit;
  logic [4:0]         forward_sum;
  logic [4:0]         forward_hold;

  for (port = 0; port < 5; port++) begin : g_window
    for (stage = 0; stage < 5; stage++) begin : g_stage
      assign hit[port][stage] = stage_valid[stage] & stage_slot_hit[port][stage] & (stage_beat[stage] == head_beat[port]);
    end
    assign head_busy[port] = hit[port][0] | hit[port][1] | hit[port][2];
    assign forward_sum[port] = hit[port][3];
    assign forward_hold[port] = hit[port][4] & !hit[port][3];
  end

  // pick
  logic [15:0]       picked_slot;
  logic [3:0]        picked_beat;
  logic              picked_written;
  logic              picked_finishing;
  logic              picked_forward_sum;
  logic              picked_forward_hold;
  logic [24:0]       picked_entry;
  logic [4:0][3:0]   slot_index;

  // a new row reads an address it never uses, because its first beat adds to -0.0
  for (port = 0; port < 5; port++) begin : g_slot_index
    always_comb begin
      slot_index[port] = '0;
      for (int k = 0; k < 16; k++) begin
        slot_index[port] = slot_index[port] | ({4{head_slot[port][k]}} & 4'(k));
      end
    end
  end

  always_comb begin
    picked_slot = '0;
    picked_beat = '0;
    picked_written = 1'b0;
    picked_finishing = 1'b0;
    picked_forward_sum = 1'b0;
    picked_forward_hold = 1'b0;
    for (int p = 0; p < 5; p++) begin
      picked_slot = picked_slot | ({16{grant[p]}} & (head_present[p] ? head_slot[p] : allocate_slot));
      picked_beat = picked_beat | ({4{grant[p]}} & head_beat[p]);
      picked_written = picked_written | (grant[p] & head_written[p]);
      picked_finishing = picked_finishing | (grant[p] & head_finishing[p]);
      picked_forward_sum = picked_forward_sum | (grant[p] & forward_sum[p]);
      picked_forward_hold = picked_forward_hold | (grant[p] & forward_hold[p]);
    end
  end

  for (port = 0; port < 5; port++) begin : g_picked_entry
    assign picked_entry[5 * port +: 5] = {5{grant[port]}} & head_pointer[port];
  end

  // sram read issued in L
  // each head carries the address of both pairs, the drain's for the pair it does not read, so the grant selects in one step
  genvar pair;

  logic [1:0][4:0]      pair_grant;
  logic [1:0][4:0]      pair_head;
  logic [1:0][4:0][6:0] pair_address;

  for (pair = 0; pair < 2; pair++) begin : g_read
    for (port = 0; port < 5; port++) begin : g_port
      assign pair_head[pair][port] = head_beat[port][0] == pair;
      assign pair_grant[pair][port] = grant[port] & pair_head[pair][port];
      assign pair_address[pair][port] = (head_beat[port][0] == pair) ? {slot_index[port], head_beat[port][3:1]} : drain_address;
    end

    // the read port is enabled for every valid head of the pair, picked or not, so that the
    // enable settles from flops ahead of the pick
    always_comb begin
      pick_pair[pair] = |pair_grant[pair];
      read_enable[pair] = |(head_valid & pair_head[pair]);
      read_address[pair] = {7{!picking}} & drain_address;
      for (int p = 0; p < 5; p++) begin
        read_address[pair] = read_address[pair] | ({7{grant[p]}} & pair_address[pair][p]);
      end
    end
  end

  // stage control
  logic        r_written;
  logic        r_forward_sum;
  logic        r_forward_hold;
  logic [24:0] r_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_finishing <= '0;
      r_written <= 1'b0;
      r_forward_sum <= 1'b0;
      r_forward_hold <= 1'b0;
      r_entry <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], picking};
      stage_finishing <= {stage_finishing[3:0], picked_finishing};
      r_written <= picked_written;
      r_forward_sum <= picked_forward_sum;
      r_forward_hold <= picked_forward_hold;
      r_entry <= picked_entry;
    end
  end

  // stage addresses are zero when no beat was picked, because the table applies pick_slot as it is
  always_ff @(posedge clk) begin
    stage_slot <= {stage_slot[3:0], picked_slot};
    stage_beat <= {stage_beat[3:0], picked_beat};
  end

  // operand and gradient in R
  // the queue entry still holds a popped beat in R, because its credit returns only now
  logic [127:0] gradient;
  logic [127:0] operand;
  logic [127:0] sum;
  logic [127:0] hold;

  logic [24:0][127:0] gradient_term;

  for (port = 0; port < 5; port++) begin : g_gradient
    for (entry = 0; entry < 5; entry++) begin : g_entry
      assign gradient_term[5 * port + entry] = {128{r_entry[5 * port + entry]}} & entry_flit[port][entry][127:0];
    end
  end

  always_comb begin
    gradient = '0;
    for (int i = 0; i < 25; i++) begin
      gradient = gradient | gradient_term[i];
    end
  end

  always_comb begin
    if (r_forward_sum) begin
      operand = sum;
    end else if (r_forward_hold) begin
      operand = hold;
    end else if (r_written) begin
      operand = read_data[stage_beat[0][0]];
    end else begin
      operand = {4{32'h8000_0000}};
    end
  end

  // A1 operands
  logic         a1_clk;
  logic [127:0] a1_operand;
  logic [127:0] a1_gradient;

  egu_clock_gate u_a1_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (test_enable),
    .gated_clk   (a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_operand <= operand;
    a1_gradient <= gradient;
  end

  // A1 to A3
  for (genvar k = 0; k < 4; k++) begin : g_lane
    egu_fp_add u_add (
      .clk   (clk),
      .rst_n (rst_n),
      .a     (a1_operand[32*k +: 32]),
      .b     (a1_gradient[32*k +: 32]),
      .sum   (sum[32*k +: 32])
    );
  end

  // W and its one-cycle hold
  logic       hold_clk;
  logic [3:0] w_slot_index;

  egu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= sum;
  end

  always_comb begin
    w_slot_index = '0;
    for (int k = 0; k < 16; k++) begin
      w_slot_index = w_slot_index | ({4{stage_slot[4][k]}} & 4'(k));
    end
  end

  assign write_enable[0] = stage_valid[4] & !stage_beat[4][0];
  assign write_enable[1] = stage_valid[4] & stage_beat[4][0];
  assign write_address = {w_slot_index, stage_beat[4][3:1]};
  assign write_data = sum;

  assign window_slot = stage_slot;
  assign pick_slot = stage_slot[0];
  assign pick_beat = stage_beat[0];
  assign pick_entry = r_entry;

  assign finish_valid = stage_finishing[4];
  assign finish_slot = stage_slot[4];

endmodule
