module egu_bank_queue (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 in_valid,
  input  logic [174:0]         in_flit,
  input  logic [15:0]          in_match,
  input  logic [15:0]          allocating,
  input  logic [15:0]          freeing,
  input  logic [31:0]          allocated_row,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [3:0]           head_pointer,
  output logic [31:0]          head_row,
  output logic [15:0]          head_match,
  output logic [3:0]           head_beat,
  output logic [1:0]           head_dims,
  output logic                 head_parity,
  output logic [3:0][174:0]    entry_flit
);

  logic [3:0]         write_pointer;
  logic [3:0]         read_pointer;
  logic [3:0]         next_read_pointer;
  logic [1:0]         read_index;
  logic [3:0]         occupied;
  logic [3:0]         next_occupied;
  logic [3:0]         entry_clk;
  logic [3:0][174:0]  entry;
  logic [3:0][15:0]   match;
  logic [3:0][15:0]   kept_match;

  // entries load straight from the ports, so each one has its own clock gate
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         load;
    logic [174:0] flit;

    assign load = in_valid & write_pointer[i];

    egu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (!rst_n) begin
        flit <= '0;
      end else begin
        flit <= in_flit;
      end
    end

    assign entry[i] = flit;

    // table entries holding this row; an allocation is folded in by the edge that applies it
    assign kept_match[i] = (match[i] & ~allocating & ~freeing) | (allocating & {16{flit[159:128] == allocated_row}});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        match[i] <= '0;
      end else begin
        match[i] <= load ? in_match : kept_match[i];
      end
    end
  end

  // pointers
  assign next_read_pointer = pop ? {read_pointer[2:0], read_pointer[3]} : read_pointer;
  assign next_occupied = (occupied & ~({4{pop}} & read_pointer)) | ({4{in_valid}} & write_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'b0001;
      read_pointer <= 4'b0001;
      read_index <= '0;
      occupied <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= {write_pointer[2:0], write_pointer[3]};
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      read_pointer <= next_read_pointer;
      occupied <= next_occupied;
    end
  end

  // head register
  // the head's lookup fields are loaded one edge ahead, so L starts from flops instead of a pointer select
  // a flit arriving into the next head position goes straight to the head register, which keeps the port path short
  logic        arrival_to_head;
  logic [15:0] stay_match;
  logic [15:0] advance_match;
  logic [6:0]  stay_control;
  logic [6:0]  advance_control;

  assign arrival_to_head = in_valid & (pop ? |(write_pointer & {read_pointer[2:0], read_pointer[3]}) : |(write_pointer & read_pointer));

  always_comb begin
    stay_match = '0;
    advance_match = '0;
    stay_control = '0;
    advance_control = '0;
    for (int i = 0; i < 4; i++) begin
      stay_match = stay_match | ({16{read_pointer[i]}} & kept_match[i]);
      advance_match = advance_match | ({16{read_pointer[(i + 3) % 4]}} & kept_match[i]);
      stay_control = stay_control | ({7{read_pointer[i]}} & entry[i][174:168]);
      advance_control = advance_control | ({7{read_pointer[(i + 3) % 4]}} & entry[i][174:168]);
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
        head_match <= in_match;
        {head_parity, head_dims, head_beat} <= in_flit[174:168];
      end else begin
        head_match <= pop ? advance_match : stay_match;
        {head_parity, head_dims, head_beat} <= pop ? advance_control : stay_control;
      end
    end
  end

  // the row goes through its own binary pointer, off the lookup path
  assign head_row = entry[read_index][159:128];
  assign head_pointer = read_pointer;
  assign entry_flit = entry;

endmodule
