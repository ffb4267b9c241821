module egu_engine_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   bank_req,
  input  logic [155:0] bank_hdr,
  input  logic [3:0]   bank_valid,
  input  logic [511:0] bank_data,
  output logic [3:0]   bank_take,
  output logic [3:0]   bank_pull,

  input  logic         take_allow,
  output logic         take,
  output logic [1:0]   take_bank,
  output logic [38:0]  take_hdr,

  output logic         arrive_valid,
  output logic [127:0] arrive_data,
  output logic         arrive_odd,
  output logic         arrive_last,
  input  logic         arrive_pop,

  input  logic [3:0]   take_slot,
  output logic         park_write,
  output logic [7:0]   park_address,
  output logic [127:0] park_data,
  output logic         row_parked
);

  localparam int DEPTH = 4;

  // boundary registers
  logic [3:0]   req_q;
  logic [155:0] hdr_q;
  logic [3:0]   valid_q;
  logic [511:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= '0;
      valid_q <= '0;
    end else begin
      req_q <= bank_req;
      valid_q <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    hdr_q <= bank_hdr;
    data_q <= bank_data;
  end

  // drain state
  logic       draining;
  logic [1:0] drain_bank;
  logic [3:0] drain_slot;
  logic [3:0] last_beat;
  logic [4:0] pulls_left;
  logic [2:0] outstanding;
  logic [3:0] beat;
  logic [1:0] last_taken;
  logic [1:0] hold_bank;
  logic [1:0] hold_count;
  logic [3:0] blocked;
  logic [2:0] count;

  // round robin after the bank taken last
  logic [3:0] candidates;
  logic [1:0] pick;
  logic       pick_any;

  assign blocked = hold_count != 0 ? 4'(1 << hold_bank) : 4'd0;
  assign candidates = req_q & ~blocked;

  always_comb begin
    pick = last_taken;
    pick_any = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (candidates[2'(last_taken + 2'(step))]) begin
        pick = 2'(last_taken + 2'(step));
        pick_any = 1'b1;
      end
    end
  end

  assign take = !draining && take_allow && pick_any;
  assign take_bank = pick;
  assign take_hdr = hdr_q[pick*39 +: 39];

  // beat arrival from the bank being drained
  logic         beat_in;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         pull;

  assign beat_in = draining && valid_q[drain_bank];
  assign beat_data = data_q[drain_bank*128 +: 128];
  assign beat_last = beat == last_beat;
  assign pull = draining && pulls_left != 0 && ({1'b0, count} + {1'b0, outstanding}) < 4'(DEPTH);

  assign park_write = beat_in;
  assign park_address = {drain_slot, beat};
  assign park_data = beat_data;
  assign row_parked = beat_in && beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_bank <= '0;
      drain_slot <= '0;
      last_beat <= '0;
      pulls_left <= '0;
      outstanding <= '0;
      beat <= '0;
      last_taken <= 2'd3;
      hold_bank <= '0;
      hold_count <= '0;
      bank_take <= '0;
      bank_pull <= '0;
    end else begin
      bank_take <= '0;
      bank_pull <= '0;
      if (hold_count != 0) begin
        hold_count <= hold_count - 2'd1;
      end
      if (take) begin
        draining <= 1'b1;
        drain_bank <= pick;
        drain_slot <= take_slot;
        last_beat <= 4'((4 << take_hdr[33:32]) - 1);
        pulls_left <= 5'(4 << take_hdr[33:32]);
        beat <= '0;
        last_taken <= pick;
        bank_take[pick] <= 1'b1;
      end
      if (pull) begin
        bank_pull[drain_bank] <= 1'b1;
        pulls_left <= pulls_left - 5'd1;
      end
      outstanding <= outstanding + 3'(pull) - 3'(beat_in);
      if (beat_in) begin
        beat <= beat + 4'd1;
      end
      // the bank's request can still show the drained row for two cycles
      if (beat_in && beat_last) begin
        draining <= 1'b0;
        hold_bank <= drain_bank;
        hold_count <= 2'd2;
      end
    end
  end

  // arrival queue for the squares
  egu_engine_queue #(
    .WIDTH (130),
    .DEPTH (DEPTH - 1)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (beat_in),
    .push_data  ({beat_last, beat[0], beat_data}),
    .pop        (arrive_pop),
    .head_valid (arrive_valid),
    .head_data  ({arrive_last, arrive_odd, arrive_data}),
    .count      (count)
  );

endmodule
