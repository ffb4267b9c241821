module egu_bank_queue (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 in_valid,
  input  logic [174:0]         in_flit,
  output logic [31:0]          arrival_row,
  input  logic [15:0]          arrival_match,
  input  logic [15:0]          allocating,
  input  logic [15:0]          freeing,
  input  logic [31:0]          allocated_row,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [4:0]           head_pointer,
  output logic [31:0]          head_row,
  output logic [15:0]          head_match,
  output logic [3:0]           head_beat,
  output logic [1:0]           head_dims,
  output logic                 head_parity,
  output logic [4:0][174:0]    entry_flit
);

  genvar entry;

  // input register next to the pins
  logic         arrival_valid;
  logic         arrival_clk;
  logic [174:0] arrival;

  egu_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival <= in_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= in_valid;
    end
  end

  assign arrival_row = arrival[159:128];

  // entries
  logic [4:0]         write_pointer;
  logic [4:0]         read_pointer;
  logic [4:0]         next_read_pointer;
  logic [2:0]         read_index;
  logic [4:0]         occupied;
  logic [4:0]         next_occupied;
  logic [4:0]         load;
  logic [4:0]         entry_clk;
  logic [4:0][174:0]  stored_n;
  logic [4:0][31:0]   entry_row;
  logic [4:0][6:0]    entry_control;
  logic [4:0][15:0]   match;
  logic [4:0][15:0]   kept_match;

  // payloads are stored inverted, because the kit's flop has an inverted output only and the
  // inverter then sits once on the shared write data instead of once per stored bit
  for (entry = 0; entry < 5; entry++) begin : g_entry
    assign load[entry] = arrival_valid & write_pointer[entry];

    egu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      stored_n[entry] <= ~arrival;
    end

    assign entry_flit[entry] = ~stored_n[entry];
    assign entry_row[entry] = entry_flit[entry][159:128];
    assign entry_control[entry] = entry_flit[entry][174:168];

    // table entries holding this row; an allocation is folded in by the edge that applies it
    assign kept_match[entry] = (match[entry] & ~allocating & ~freeing) | (allocating & {16{entry_row[entry] == allocated_row}});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        match[entry] <= '0;
      end else if (load[entry]) begin
        match[entry] <= arrival_match;
      end else begin
        match[entry] <= kept_match[entry];
      end
    end
  end

  // pointers
  assign next_read_pointer = pop ? {read_pointer[3:0], read_pointer[4]} : read_pointer;
  assign next_occupied = (occupied & ~({5{pop}} & read_pointer)) | load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'b00001;
      read_pointer <= 5'b00001;
      read_index <= '0;
      occupied <= '0;
    end else begin
      if (arrival_valid) begin
        write_pointer <= {write_pointer[3:0], write_pointer[4]};
      end
      if (pop) begin
        read_index <= (read_index == 3'd4) ? 3'd0 : read_index + 3'd1;
      end
      read_pointer <= next_read_pointer;
      occupied <= next_occupied;
    end
  end

  // head register
  // the head's lookup fields are loaded one edge ahead, so L starts from flops instead of a pointer select
  logic        arrival_to_head;
  logic [15:0] stay_match;
  logic [15:0] advance_match;
  logic [6:0]  stay_control;
  logic [6:0]  advance_control;

  assign arrival_to_head = |(load & next_read_pointer);

  always_comb begin
    stay_match = '0;
    advance_match = '0;
    stay_control = '0;
    advance_control = '0;
    for (int i = 0; i < 5; i++) begin
      stay_match = stay_match | ({16{read_pointer[i]}} & kept_match[i]);
      advance_match = advance_match | ({16{read_pointer[(i + 4) % 5]}} & kept_match[i]);
      stay_control = stay_control | ({7{read_pointer[i]}} & entry_control[i]);
      advance_control = advance_control | ({7{read_pointer[(i + 4) % 5]}} & entry_control[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_match <= '0;
      head_beat <= '0;
      head_dims <= '0;
      head_parity <= 1'b0;
    end else begin
      head_valid <= |(next_occupied & next_read_pointer);
      if (arrival_to_head) begin
        head_match <= arrival_match;
        {head_parity, head_dims, head_beat} <= arrival[174:168];
      end else if (pop) begin
        head_match <= advance_match;
        {head_parity, head_dims, head_beat} <= advance_control;
      end else begin
        head_match <= stay_match;
        {head_parity, head_dims, head_beat} <= stay_control;
      end
    end
  end

  // the row goes through its own binary pointer, off the lookup path
  assign head_row = entry_row[read_index];
  assign head_pointer = read_pointer;

endmodule
