module egu_bank_drain (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic                finish_valid,
  input  logic [15:0]         finish_slot,

  output logic [3:0]          drain_slot,
  input  logic [31:0]         drain_row,
  input  logic [1:0]          drain_dims,
  input  logic                drain_parity,
  input  logic [15:0]         drain_written,
  output logic                drained_valid,
  output logic [3:0]          drained_slot,

  input  logic [1:0]          busy_pair,
  output logic [1:0]          read_request,
  output logic [6:0]          read_address,
  input  logic [1:0][127:0]   read_data,

  output logic                out_req,
  output logic [38:0]         out_hdr,
  input  logic                out_take,
  input  logic                out_pull,
  output logic                out_valid,
  output logic [127:0]        out_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] OFFER = 2'd1;
  localparam logic [1:0] ACTIVE = 2'd2;

  // finished rows, oldest first
  logic [15:0][3:0] order;
  logic [4:0]       order_write;
  logic [4:0]       order_read;
  logic [3:0]       finish_index;
  logic             order_empty;

  always_comb begin
    finish_index = '0;
    for (int k = 0; k < 16; k++) begin
      finish_index = finish_index | ({4{finish_slot[k]}} & 4'(k));
    end
  end

  assign order_empty = order_write == order_read;
  assign drain_slot = order[order_read[3:0]];

  // engine inputs
  logic take;
  logic pull;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take <= 1'b0;
      pull <= 1'b0;
    end else begin
      take <= out_take;
      pull <= out_pull;
    end
  end

  // offer and pull control
  logic [1:0]  state;
  logic [15:0] written;
  logic [4:0]  pending;
  logic [3:0]  beat;
  logic        issue;
  logic        want;
  logic        issued;
  logic        issued_pair;
  logic        issued_written;
  logic        issued_last;

  assign want = (state == ACTIVE) & (pending != 5'd0);
  assign issue = want & !busy_pair[beat[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      state <= IDLE;
      out_req <= 1'b0;
      written <= '0;
      pending <= '0;
      beat <= '0;
      issued <= 1'b0;
      issued_pair <= 1'b0;
      issued_written <= 1'b0;
      issued_last <= 1'b0;
    end else begin
      if (finish_valid) begin
        order_write <= order_write + 5'd1;
      end

      if ((state == IDLE) & !order_empty) begin
        state <= OFFER;
        out_req <= 1'b1;
        written <= drain_written;
        beat <= '0;
        order_read <= order_read + 5'd1;
      end
      if ((state == OFFER) & take) begin
        state <= ACTIVE;
        out_req <= 1'b0;
      end
      if (issued & issued_last) begin
        state <= IDLE;
      end

      pending <= pending + {4'd0, pull} - {4'd0, issue};
      if (issue) begin
        beat <= beat + 4'd1;
      end
      issued <= issue;
      issued_pair <= beat[0];
      issued_written <= written[beat];
      issued_last <= beat == {out_hdr[33], |out_hdr[33:32], 2'b11};
    end
  end

  // payloads, qualified by the pointers and the state
  always_ff @(posedge clk) begin
    if (finish_valid) begin
      order[order_write[3:0]] <= finish_index;
    end
    if ((state == IDLE) & !order_empty) begin
      out_hdr <= {drain_parity, drain_slot, drain_dims, drain_row};
    end
  end

  // the pair's read port is enabled by this request or by L, and L takes the address
  assign read_request[0] = want & !beat[0];
  assign read_request[1] = want & beat[0];
  assign read_address = {out_hdr[37:34], beat[3:1]};

  // answer, zero for a beat never written
  logic answer_clk;

  egu_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (issued),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= issued;
    end
  end

  always_ff @(posedge answer_clk) begin
    out_data <= {128{issued_written}} & read_data[issued_pair];
  end

  assign drained_valid = issued & issued_last;
  assign drained_slot = out_hdr[37:34];

endmodule
