module egu_row_table (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [4:0][31:0]     in_row,
  output logic [4:0][15:0]     in_match,
  output logic [15:0]          allocating,
  output logic [15:0]          freeing,
  output logic [31:0]          allocated_row,

  input  logic [4:0]           head_valid,
  input  logic [4:0][31:0]     head_row,
  input  logic [4:0][15:0]     head_match,
  input  logic [4:0][3:0]      head_beat,
  input  logic [4:0][1:0]      head_dims,
  input  logic [4:0]           head_parity,

  output logic [4:0]           head_first,
  output logic [4:0]           head_present,
  output logic [4:0]           head_joinable,
  output logic [4:0][15:0]     head_slot,
  output logic [4:0]           head_written,
  output logic [4:0]           head_finishing,
  output logic [15:0]          free_entries,
  output logic [15:0]          allocate_slot,

  input  logic [4:0]           grant,
  input  logic [15:0]          pick_slot,
  input  logic [3:0]           pick_beat,
  input  logic [19:0]          pick_entry,
  input  logic [4:0][3:0][14:0] entry_header,

  input  logic                 finish_valid,
  input  logic [15:0]          finish_slot,
  input  logic                 drained_valid,
  input  logic [3:0]           drained_slot,
  input  logic                 done_valid,
  input  logic [3:0]           done_slot,

  input  logic [3:0]           drain_slot,
  output logic [31:0]          drain_row,
  output logic [1:0]           drain_dims,
  output logic                 drain_parity,
  output logic [15:0]          drain_written
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] UPDATE = 2'd3;

  logic [15:0][1:0]   state;
  logic [15:0][31:0]  row;
  logic [15:0][1:0]   dims;
  logic [15:0]        parity;
  logic [15:0][7:0]   starts_left;
  logic [15:0][7:0]   ends_left;
  logic [15:0][15:0]  written;
  logic [4:0][15:0]   port_slot;

  logic [15:0]        in_use;
  logic [15:0]        open;
  logic [15:0]        can_start;
  logic [15:0]        one_end_left;
  logic [4:0]         allocated_equal;
  logic [4:0][31:0]   candidate_row;
  logic [4:0][15:0]   match;
  logic [4:0][15:0]   written_at_beat;
  logic [4:0]         last_beat;
  logic [4:0][15:0]   open_slot;

  // pick of the previous cycle, applied to the entries at this edge
  logic [4:0]         pick_port;
  logic               pick_first;
  logic               pick_new;
  logic               pick_last;
  logic [14:0]        pick_header;
  logic [7:0]         pick_count;
  logic [1:0]         pick_dims;
  logic               pick_parity;

  // entry status
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      in_use[k] = state[k] != FREE;
      open[k] = state[k] == OPEN;
      can_start[k] = starts_left[k] != 8'd0;
      one_end_left[k] = ends_left[k] == 8'd1;
    end
  end

  assign allocating = {16{pick_new}} & pick_slot;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      freeing[k] = done_valid & (done_slot == 4'(k));
    end
  end

  assign free_entries = ~(in_use | allocating);

  // lowest free entry
  always_comb begin
    allocate_slot = '0;
    for (int k = 15; k >= 0; k--) begin
      if (free_entries[k]) begin
        allocate_slot = 16'd1 << k;
      end
    end
  end

  // row compare of the arriving flits
  // the compare runs before the queue captures the flit, so a fresh head is looked up without a compare in L
  // a queued match covers entries in use only, because the queues clear an entry's bit as it is freed
  always_comb begin
    for (int p = 0; p < 5; p++) begin
      for (int k = 0; k < 16; k++) begin
        in_match[p][k] = allocating[k] ? (in_row[p] == allocated_row) : (in_use[k] & !freeing[k] & (row[k] == in_row[p]));
      end
    end
  end


  // rows equal to a head allocated in this cycle
  // the queues learn of that entry one edge later, so the compare with the picked head is registered here
  always_comb begin
    for (int p = 0; p < 5; p++) begin
      candidate_row[p] = head_valid[p] ? head_row[p] : in_row[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_equal <= '0;
    end else begin
      for (int p = 0; p < 5; p++) begin
        allocated_equal[p] <= 1'b0;
        for (int q = 0; q < 5; q++) begin
          if (q != p) begin
            if (grant[q] & !head_present[q] & (candidate_row[p] == head_row[q])) begin
              allocated_equal[p] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // head lookup
  // a beat after the first follows its port's open contribution, so only first beats use the match
  // an entry allocated in the previous cycle has an empty written mask until this edge
  always_comb begin
    for (int p = 0; p < 5; p++) begin
      head_first[p] = head_beat[p] == 4'd0;
      last_beat[p] = head_beat[p] == {head_dims[p][1], |head_dims[p], 2'b11};
      open_slot[p] = (pick_port[p] & pick_first) ? pick_slot : port_slot[p];
      for (int k = 0; k < 16; k++) begin
        match[p][k] = head_match[p][k] | (allocating[k] & allocated_equal[p]);
        written_at_beat[p][k] = written[k][head_beat[p]] & !allocating[k];
      end
      head_slot[p] = head_first[p] ? match[p] : open_slot[p];
      head_present[p] = !head_first[p] | (|match[p]);
      head_joinable[p] = !head_first[p] | (|(match[p] & open & can_start & ~(parity ^ {16{head_parity[p]}})));
      head_written[p] = |(head_slot[p] & written_at_beat[p]);
      head_finishing[p] = last_beat[p] & (|(head_slot[p] & one_end_left));
    end
  end

  // pick record, with the row registered because the queues compare against it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_port <= '0;
      pick_first <= 1'b0;
      pick_new <= 1'b0;
      pick_last <= 1'b0;
      allocated_row <= '0;
    end else begin
      pick_port <= grant;
      pick_first <= |(grant & head_first);
      pick_new <= |(grant & ~head_present);
      pick_last <= |(grant & last_beat);
      allocated_row <= '0;
      for (int p = 0; p < 5; p++) begin
        if (grant[p]) begin
          allocated_row <= head_row[p];
        end
      end
    end
  end

  // rest of the picked header, still held by its queue entry because the credit returns only now
  always_comb begin
    pick_header = '0;
    for (int p = 0; p < 5; p++) begin
      for (int i = 0; i < 4; i++) begin
        pick_header = pick_header | ({15{pick_entry[4*p + i]}} & entry_header[p][i]);
      end
    end
  end

  assign pick_count = pick_header[7:0];
  assign pick_dims = pick_header[13:12];
  assign pick_parity = pick_header[14];

  // entries
  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic update;

    assign update = pick_slot[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[k] <= FREE;
        row[k] <= '0;
        dims[k] <= '0;
        parity[k] <= 1'b0;
        starts_left[k] <= '0;
        ends_left[k] <= '0;
        written[k] <= '0;
      end else begin
        if (allocating[k]) begin
          state[k] <= OPEN;
          row[k] <= allocated_row;
          dims[k] <= pick_dims;
          parity[k] <= pick_parity;
          starts_left[k] <= pick_count - 8'd1;
          ends_left[k] <= pick_count;
          written[k] <= 16'd1;
        end else if (update) begin
          written[k] <= written[k] | (16'd1 << pick_beat);
          if (pick_first) begin
            starts_left[k] <= starts_left[k] - 8'd1;
          end
          if (pick_last) begin
            ends_left[k] <= ends_left[k] - 8'd1;
          end
        end
        if (finish_valid & finish_slot[k]) begin
          state[k] <= DRAIN;
        end
        if (drained_valid & (drained_slot == k)) begin
          state[k] <= UPDATE;
        end
        if (freeing[k]) begin
          state[k] <= FREE;
        end
      end
    end
  end

  // open contribution of each port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_slot <= '0;
    end else begin
      for (int p = 0; p < 5; p++) begin
        if (pick_port[p] & pick_first) begin
          port_slot[p] <= pick_slot;
        end
      end
    end
  end

  // drain view
  assign drain_row = row[drain_slot];
  assign drain_dims = dims[drain_slot];
  assign drain_parity = parity[drain_slot];
  assign drain_written = written[drain_slot];

endmodule
