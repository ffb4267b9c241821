module egu_row_table (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [4:0][31:0]     arrival_row,
  output logic [4:0][15:0]     arrival_match,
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
  input  logic [4:0][15:0]     stage_slot,
  output logic [4:0][4:0]      stage_slot_hit,
  output logic [4:0]           head_written,
  output logic [4:0]           head_finishing,
  output logic [15:0]          free_entries,
  output logic [15:0]          allocate_slot,

  input  logic [4:0]           grant,
  input  logic [15:0]          pick_slot,
  input  logic [3:0]           pick_beat,
  input  logic [24:0]          pick_entry,
  input  logic [4:0][4:0][14:0] entry_header,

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

  genvar port;
  genvar slot;
  genvar entry;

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
  for (slot = 0; slot < 16; slot++) begin : g_status
    assign in_use[slot] = state[slot] != FREE;
    assign open[slot] = state[slot] == OPEN;
    assign can_start[slot] = starts_left[slot] != 8'd0;
    assign one_end_left[slot] = ends_left[slot] == 8'd1;
    assign freeing[slot] = done_valid & (done_slot == slot);
  end

  assign allocating = {16{pick_new}} & pick_slot;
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

  // row compare of the beats in the input registers, applied as they move into their queue entries
  // a queued match covers entries in use only, because the queues clear an entry's bit as it is freed
  for (port = 0; port < 5; port++) begin : g_compare
    for (slot = 0; slot < 16; slot++) begin : g_slot
      assign arrival_match[port][slot] = allocating[slot] ? (arrival_row[port] == allocated_row) : (in_use[slot] & !freeing[slot] & (row[slot] == arrival_row[port]));
    end
  end

  // rows equal to a head allocated in this cycle
  // the queues learn of that entry one edge later, so the compare with the picked head is registered here
  for (port = 0; port < 5; port++) begin : g_candidate
    assign candidate_row[port] = head_valid[port] ? head_row[port] : arrival_row[port];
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
  for (port = 0; port < 5; port++) begin : g_lookup
    for (slot = 0; slot < 16; slot++) begin : g_slot
      assign match[port][slot] = head_match[port][slot] | (allocating[slot] & allocated_equal[port]);
      assign written_at_beat[port][slot] = written[slot][head_beat[port]] & !allocating[slot];
    end

    assign head_first[port] = head_beat[port] == 4'd0;
    assign last_beat[port] = head_beat[port] == {head_dims[port][1], |head_dims[port], 2'b11};
    assign open_slot[port] = (pick_port[port] & pick_first) ? pick_slot : port_slot[port];
    assign head_slot[port] = head_first[port] ? match[port] : open_slot[port];
    assign head_present[port] = !head_first[port] | (|match[port]);
    assign head_joinable[port] = !head_first[port] | (|(match[port] & open & can_start & ~(parity ^ {16{head_parity[port]}})));
    assign head_written[port] = |(head_slot[port] & written_at_beat[port]);
    assign head_finishing[port] = last_beat[port] & (|(head_slot[port] & one_end_left));
  end

  // window compare by slot
  // each source of the head's slot is compared on its own and the result selected after, to keep the select off the pick path
  logic [4:0][4:0]    match_hit;
  logic [4:0][4:0]    port_hit;
  logic [4:0]         pick_hit;
  logic [4:0]         allocating_hit;
  genvar stage;

  for (stage = 0; stage < 5; stage++) begin : g_stage_hit
    assign pick_hit[stage] = |(pick_slot & stage_slot[stage]);
    assign allocating_hit[stage] = |(allocating & stage_slot[stage]);
  end

  for (port = 0; port < 5; port++) begin : g_window
    for (stage = 0; stage < 5; stage++) begin : g_stage
      assign match_hit[port][stage] = (|(head_match[port] & stage_slot[stage])) | (allocated_equal[port] & allocating_hit[stage]);
      assign port_hit[port][stage] = |(port_slot[port] & stage_slot[stage]);
      assign stage_slot_hit[port][stage] = head_first[port] ? match_hit[port][stage] : ((pick_port[port] & pick_first) ? pick_hit[stage] : port_hit[port][stage]);
    end
  end

  // pick record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_port <= '0;
      pick_first <= 1'b0;
      pick_new <= 1'b0;
      pick_last <= 1'b0;
    end else begin
      pick_port <= grant;
      pick_first <= |(grant & head_first);
      pick_new <= |(grant & ~head_present);
      pick_last <= |(grant & last_beat);
    end
  end

  // the picked row is registered because the queues compare against it
  always_ff @(posedge clk) begin
    allocated_row <= '0;
    for (int p = 0; p < 5; p++) begin
      if (grant[p]) begin
        allocated_row <= head_row[p];
      end
    end
  end

  // rest of the picked header, still held by its queue entry because the credit returns only now
  logic [24:0][14:0] header_term;

  for (port = 0; port < 5; port++) begin : g_header
    for (entry = 0; entry < 5; entry++) begin : g_entry
      assign header_term[5 * port + entry] = {15{pick_entry[5 * port + entry]}} & entry_header[port][entry];
    end
  end

  always_comb begin
    pick_header = '0;
    for (int i = 0; i < 25; i++) begin
      pick_header = pick_header | header_term[i];
    end
  end

  assign pick_count = pick_header[7:0];
  assign pick_dims = pick_header[13:12];
  assign pick_parity = pick_header[14];

  // entries
  for (slot = 0; slot < 16; slot++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[slot] <= FREE;
        starts_left[slot] <= '0;
        ends_left[slot] <= '0;
        written[slot] <= '0;
      end else begin
        if (allocating[slot]) begin
          state[slot] <= OPEN;
          starts_left[slot] <= pick_count - 8'd1;
          ends_left[slot] <= pick_count;
          written[slot] <= 16'd1;
        end else if (pick_slot[slot]) begin
          written[slot] <= written[slot] | (16'd1 << pick_beat);
          if (pick_first) begin
            starts_left[slot] <= starts_left[slot] - 8'd1;
          end
          if (pick_last) begin
            ends_left[slot] <= ends_left[slot] - 8'd1;
          end
        end
        if (finish_valid & finish_slot[slot]) begin
          state[slot] <= DRAIN;
        end
        if (drained_valid & (drained_slot == slot)) begin
          state[slot] <= UPDATE;
        end
        if (freeing[slot]) begin
          state[slot] <= FREE;
        end
      end
    end

    // row fields are read only while the entry is in use
    always_ff @(posedge clk) begin
      if (allocating[slot]) begin
        row[slot] <= allocated_row;
        dims[slot] <= pick_dims;
        parity[slot] <= pick_parity;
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
