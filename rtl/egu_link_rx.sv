module egu_link_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pin_valid,
  input  logic [175:0] pin_flit,
  output logic         pin_credit,
  output logic [174:0] head_flit,
  output logic [1:0]   head_bank,
  input  logic [3:0]   bank_ready,
  output logic         head_pop,
  output logic         head_offer,
  output logic         error
);

  // pin register
  logic         arrival_clk;
  logic         arrival_valid;
  logic [174:0] arrival_flit;
  logic         arrival_reserved;

  egu_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (pin_valid),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= pin_valid;
    end
  end

  always_ff @(posedge arrival_clk) begin
    arrival_flit <= pin_flit[174:0];
    arrival_reserved <= pin_flit[175];
  end

  // header fields
  logic [31:0] row;
  logic [7:0]  count;
  logic [3:0]  beat;
  logic [1:0]  dims;
  logic        parity;
  logic [3:0]  last_beat;
  logic        beat_range_bad;

  assign row = arrival_flit[159:128];
  assign count = arrival_flit[167:160];
  assign beat = arrival_flit[171:168];
  assign dims = arrival_flit[173:172];
  assign parity = arrival_flit[174];

  always_comb begin
    case (dims)
      2'd0: last_beat = 4'd3;
      2'd1: last_beat = 4'd7;
      default: last_beat = 4'd15;
    endcase
  end

  assign beat_range_bad = (dims == 2'd0 && beat[3:2] != 2'b00) || (dims == 2'd1 && beat[3]);

  // header check against the open contribution
  logic        open;
  logic [31:0] open_row;
  logic [7:0]  open_count;
  logic [1:0]  open_dims;
  logic        open_parity;
  logic [3:0]  next_beat;
  logic        header_bad;
  logic        sequence_bad;
  logic        malformed;

  assign header_bad = arrival_reserved || dims == 2'd3 || count == 8'd0 || beat_range_bad;
  assign sequence_bad = open ? (beat != next_beat || row != open_row || dims != open_dims || count != open_count || parity != open_parity) : (beat != 4'd0);
  assign malformed = header_bad || sequence_bad;

  // entry bookkeeping: a well-formed flit that arrives while every entry is empty is the head
  // at once (bypass), so that the credit loop counts no entry cycle (the specification's "Credit
  // loops"). Every accepted flit is written to an entry, so that no entry's clock-gate enable
  // waits for the pop; a bypassed flit that leaves in its arrival cycle frees its entry in the
  // same cycle.
  logic [1:0] write_pointer;
  logic [3:0] read_select;
  logic [2:0] used;
  logic       full;
  logic       empty;
  logic       accept;
  logic       bypass;
  logic       write;
  logic       drop;
  logic       head_valid;

  assign full = used[2];
  assign empty = used == 3'd0;
  assign accept = arrival_valid && !malformed && !full;
  assign bypass = accept && empty;
  assign write = accept;
  assign drop = arrival_valid && malformed && !full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      next_beat <= '0;
    end else if (accept) begin
      open <= beat != last_beat;
      next_beat <= beat + 4'd1;
    end
  end

  // header of the open contribution, compared only while open is set
  always_ff @(posedge clk) begin
    if (accept) begin
      open_row <= row;
      open_count <= count;
      open_dims <= dims;
      open_parity <= parity;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= 4'b0001;
      used <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (head_pop) begin
        read_select <= {read_select[2:0], read_select[3]};
      end
      used <= used + {2'b00, write} - {2'b00, head_pop};
    end
  end

  // owner bank of the row
  logic [1:0] owner;

  always_comb begin
    owner = 2'b00;
    for (int group = 0; group < 16; group++) begin
      owner = owner ^ row[2*group +: 2];
    end
  end

  // entries, each on its own gated clock
  logic [3:0][174:0] entry_flit;
  logic [3:0][1:0]   entry_bank;

  genvar entry;

  for (entry = 0; entry < 4; entry++) begin : g_entry
    logic         entry_clk;
    logic [174:0] stored_flit;
    logic [1:0]   stored_bank;

    egu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && write_pointer == entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_flit <= arrival_flit;
      stored_bank <= owner;
    end

    assign entry_flit[entry] = stored_flit;
    assign entry_bank[entry] = stored_bank;
  end

  // head select, one-hot so that it maps to and-or cells, with the pin register as a fifth
  // input while the entries are empty; the reserved bit is not kept
  assign head_valid = !empty || bypass;

  always_comb begin
    head_flit = arrival_flit & {175{empty}};
    head_bank = owner & {2{empty}};
    for (int index = 0; index < 4; index++) begin
      head_flit = head_flit | (entry_flit[index] & {175{read_select[index] && !empty}});
      head_bank = head_bank | (entry_bank[index] & {2{read_select[index] && !empty}});
    end
  end

  // the head leaves when the router grants its owner bank a credit for this port; the decision
  // sits here, next to the state it changes, and only the pop travels to the router
  assign head_pop = head_valid && bank_ready[head_bank];

  // a head may leave this cycle: an entry is in use or a flit is in the pin register. The router
  // loads its send register on this, decoded from registers alone, so that its clock gate's enable
  // waits neither for the header check nor for the pop; a bank reads the stream only with its valid.
  assign head_offer = !empty || arrival_valid;

  // credits: a pop or a drop drives the credit register in its own cycle; the counter holds the
  // 4 initial credits and a second credit of the same cycle
  logic [4:0] startup;
  logic       initial_credits;
  logic [2:0] owed;
  logic [2:0] owed_added;
  logic       credit_next;

  assign initial_credits = startup == 5'd15;
  assign owed_added = {initial_credits, 1'b0, 1'b0} + {2'b00, head_pop} + {2'b00, drop};
  assign credit_next = owed != 3'd0 || head_pop || drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup <= '0;
      owed <= '0;
      pin_credit <= 1'b0;
    end else begin
      if (startup != 5'd16) begin
        startup <= startup + 5'd1;
      end
      owed <= owed + owed_added - {2'b00, credit_next};
      pin_credit <= credit_next;
    end
  end

  // malformed, or arrived with every entry in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= arrival_valid && (malformed || full);
    end
  end

endmodule
