module egu_bank_accumulate (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic [4:0][15:0]        head_slot,
  input  logic [4:0][3:0]         head_beat,
  input  logic [4:0]              head_present,
  input  logic [4:0]              head_written,
  input  logic [4:0]              head_finishing,
  input  logic [4:0][3:0]         head_pointer,
  input  logic [15:0]             allocate_slot,
  output logic [4:0]              head_busy,

  input  logic [4:0]              grant,
  input  logic                    picking,
  input  logic [4:0][3:0][174:0]  entry_flit,

  input  logic [6:0]              drain_address,
  output logic [1:0]              read_enable,
  output logic [1:0][6:0]         read_address,
  input  logic [1:0][127:0]       read_data,
  output logic [1:0]              write_enable,
  output logic [6:0]              write_address,
  output logic [127:0]            write_data,

  output logic [15:0]             pick_slot,
  output logic [3:0]              pick_beat,
  output logic [19:0]             pick_entry,

  output logic                    finish_valid,
  output logic [15:0]             finish_slot
);

  // stage index 0 is R, then A1, A2, A3 and W
  logic [4:0]         stage_valid;
  logic [4:0][15:0]   stage_slot;
  logic [4:0][3:0]    stage_beat;
  logic [4:0]         stage_finishing;

  // address window
  logic [4:0][4:0]    hit;
  logic [4:0]         forward_sum;
  logic [4:0]         forward_hold;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      for (int s = 0; s < 5; s++) begin
        hit[p][s] = stage_valid[s] & (|(head_slot[p] & stage_slot[s])) & (stage_beat[s] == head_beat[p]);
      end
      head_busy[p] = hit[p][0] | hit[p][1] | hit[p][2];
      forward_sum[p] = hit[p][3];
      forward_hold[p] = hit[p][4] & !hit[p][3];
    end
  end

  // pick
  logic [15:0]       picked_slot;
  logic [3:0]        picked_beat;
  logic              picked_written;
  logic              picked_finishing;
  logic              picked_forward_sum;
  logic              picked_forward_hold;
  logic [19:0]       picked_entry;
  logic [4:0][3:0]   slot_index;

  // a new row reads an address it never uses, because its first beat adds to -0.0
  always_comb begin
    for (int p = 0; p < 5; p++) begin
      slot_index[p] = '0;
      for (int k = 0; k < 16; k++) begin
        slot_index[p] = slot_index[p] | ({4{head_slot[p][k]}} & 4'(k));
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
      picked_entry[4*p +: 4] = {4{grant[p]}} & head_pointer[p];
    end
  end

  // sram read issued in L
  // each head carries the address of both pairs, the drain's for the pair it does not read, so the grant selects in one step
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      read_enable[q] = 1'b0;
      read_address[q] = {7{!picking}} & drain_address;
      for (int p = 0; p < 5; p++) begin
        read_enable[q] = read_enable[q] | (grant[p] & (head_beat[p][0] == q[0]));
        read_address[q] = read_address[q] | ({7{grant[p]}} & ((head_beat[p][0] == q[0]) ? {slot_index[p], head_beat[p][3:1]} : drain_address));
      end
    end
  end

  // stage control
  logic        r_written;
  logic        r_forward_sum;
  logic        r_forward_hold;
  logic [19:0] r_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_slot <= '0;
      stage_beat <= '0;
      stage_finishing <= '0;
      r_written <= 1'b0;
      r_forward_sum <= 1'b0;
      r_forward_hold <= 1'b0;
      r_entry <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], picking};
      stage_slot <= {stage_slot[3:0], picked_slot};
      stage_beat <= {stage_beat[3:0], picked_beat};
      stage_finishing <= {stage_finishing[3:0], picked_finishing};
      r_written <= picked_written;
      r_forward_sum <= picked_forward_sum;
      r_forward_hold <= picked_forward_hold;
      r_entry <= picked_entry;
    end
  end

  // operand and gradient in R
  // the queue entry still holds a popped beat in R, because its credit returns only now
  logic [127:0] gradient;
  logic [127:0] operand;
  logic [127:0] sum;
  logic [127:0] hold;

  always_comb begin
    gradient = '0;
    for (int p = 0; p < 5; p++) begin
      for (int i = 0; i < 4; i++) begin
        gradient = gradient | ({128{r_entry[4*p + i]}} & entry_flit[p][i][127:0]);
      end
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
    .enable      (stage_valid[0] | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    if (!rst_n) begin
      a1_operand <= '0;
      a1_gradient <= '0;
    end else begin
      a1_operand <= operand;
      a1_gradient <= gradient;
    end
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
    .enable      (stage_valid[4] | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      hold <= sum;
    end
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

  assign pick_slot = stage_slot[0];
  assign pick_beat = stage_beat[0];
  assign pick_entry = r_entry;

  assign finish_valid = stage_finishing[4];
  assign finish_slot = stage_slot[4];

endmodule
