module egu_bank (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [175:0]  in_flit0,
  input  logic [175:0]  in_flit1,
  input  logic [175:0]  in_flit2,
  input  logic [175:0]  in_flit3,
  input  logic [175:0]  in_flit4,
  input  logic [4:0]    in_valid,
  output logic [4:0]    in_credit,
  output logic          out_req,
  output logic [38:0]   out_hdr,
  input  logic          out_take,
  input  logic          out_pull,
  output logic          out_valid,
  output logic [127:0]  out_data,
  input  logic          done_valid,
  input  logic [3:0]    done_slot,
  input  logic [3:0]    spare_in,
  output logic [3:0]    spare_out,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  logic [4:0][174:0]       in_flit;
  logic [4:0]              head_valid;
  logic [4:0][4:0]         head_pointer;
  logic [4:0][31:0]        head_row;
  logic [4:0][3:0]         head_beat;
  logic [4:0][1:0]         head_dims;
  logic [4:0]              head_parity;
  logic [4:0][4:0][174:0]  entry_flit;
  logic [4:0][4:0][14:0]   entry_header;
  logic [4:0][31:0]        arrival_row;
  logic [4:0][15:0]        arrival_match;
  logic [4:0][15:0]        head_match;
  logic [15:0]             allocating;
  logic [15:0]             freeing;
  logic [31:0]             allocated_row;

  logic [4:0]              head_first;
  logic [4:0]              head_present;
  logic [4:0]              head_joinable;
  logic [4:0][15:0]        head_slot;
  logic [4:0]              head_written;
  logic [4:0]              head_finishing;
  logic [4:0]              head_busy;
  logic [15:0]             free_entries;
  logic [15:0]             allocate_slot;
  logic [4:0]              grant;
  logic                    picking;

  logic                    finish_valid;
  logic [15:0]             finish_slot;
  logic                    drained_valid;
  logic [3:0]              drained_slot;
  logic [3:0]              drain_slot;
  logic [31:0]             drain_row;
  logic [1:0]              drain_dims;
  logic                    drain_parity;
  logic [15:0]             drain_written;

  logic [1:0]              pick_pair;
  logic [1:0]              pick_read_enable;
  logic [4:0][15:0]        window_slot;
  logic [4:0][4:0]         stage_slot_hit;
  logic [1:0][6:0]         read_address;
  logic [1:0]              drain_read_request;
  logic [15:0]             pick_slot;
  logic [3:0]              pick_beat;
  logic [24:0]             pick_entry;
  logic [6:0]              drain_read_address;
  logic [1:0]              write_enable;
  logic [6:0]              write_address;
  logic [127:0]            write_data;
  logic [1:0][127:0]       read_data;

  logic                    done;
  logic [3:0]              done_index;

  // bit 175 is reserved and never reaches the queues
  assign in_flit[0] = in_flit0[174:0];
  assign in_flit[1] = in_flit1[174:0];
  assign in_flit[2] = in_flit2[174:0];
  assign in_flit[3] = in_flit3[174:0];
  assign in_flit[4] = in_flit4[174:0];

  genvar port;
  genvar entry;
  genvar pair;
  genvar half;

  for (port = 0; port < 5; port++) begin : g_header
    for (entry = 0; entry < 5; entry++) begin : g_entry
      assign entry_header[port][entry] = entry_flit[port][entry][174:160];
    end
  end

  // port queues
  for (port = 0; port < 5; port++) begin : g_port
    egu_bank_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (scan_en),
      .in_valid     (in_valid[port]),
      .in_flit      (in_flit[port]),
      .arrival_row  (arrival_row[port]),
      .arrival_match (arrival_match[port]),
      .allocating   (allocating),
      .freeing      (freeing),
      .allocated_row (allocated_row),
      .pop          (grant[port]),
      .head_valid   (head_valid[port]),
      .head_pointer (head_pointer[port]),
      .head_row     (head_row[port]),
      .head_match   (head_match[port]),
      .head_beat    (head_beat[port]),
      .head_dims    (head_dims[port]),
      .head_parity  (head_parity[port]),
      .entry_flit   (entry_flit[port])
    );
  end

  // lookup
  egu_row_table u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .arrival_row    (arrival_row),
    .arrival_match  (arrival_match),
    .allocating     (allocating),
    .freeing        (freeing),
    .allocated_row  (allocated_row),
    .head_valid     (head_valid),
    .head_row       (head_row),
    .head_match     (head_match),
    .head_beat      (head_beat),
    .head_dims      (head_dims),
    .head_parity    (head_parity),
    .head_first     (head_first),
    .head_present   (head_present),
    .head_joinable  (head_joinable),
    .head_slot      (head_slot),
    .stage_slot     (window_slot),
    .stage_slot_hit (stage_slot_hit),
    .head_written   (head_written),
    .head_finishing (head_finishing),
    .free_entries   (free_entries),
    .allocate_slot  (allocate_slot),
    .grant          (grant),
    .pick_slot      (pick_slot),
    .pick_beat      (pick_beat),
    .pick_entry     (pick_entry),
    .entry_header   (entry_header),
    .finish_valid   (finish_valid),
    .finish_slot    (finish_slot),
    .drained_valid  (drained_valid),
    .drained_slot   (drained_slot),
    .done_valid     (done),
    .done_slot      (done_index),
    .drain_slot     (drain_slot),
    .drain_row      (drain_row),
    .drain_dims     (drain_dims),
    .drain_parity   (drain_parity),
    .drain_written  (drain_written)
  );

  // admission
  egu_bank_admit u_admit (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_first    (head_first),
    .head_present  (head_present),
    .head_joinable (head_joinable),
    .head_busy     (head_busy),
    .free_entries  (free_entries),
    .grant         (grant),
    .picking       (picking),
    .in_credit     (in_credit)
  );

  // accumulate
  egu_bank_accumulate u_accumulate (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .head_slot      (head_slot),
    .head_beat      (head_beat),
    .head_present   (head_present),
    .head_written   (head_written),
    .head_finishing (head_finishing),
    .head_pointer   (head_pointer),
    .allocate_slot  (allocate_slot),
    .stage_slot_hit (stage_slot_hit),
    .head_valid     (head_valid),
    .head_busy      (head_busy),
    .window_slot    (window_slot),
    .grant          (grant),
    .picking        (picking),
    .entry_flit     (entry_flit),
    .drain_address  (drain_read_address),
    .pick_pair      (pick_pair),
    .read_enable    (pick_read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .pick_slot      (pick_slot),
    .pick_beat      (pick_beat),
    .pick_entry     (pick_entry),
    .finish_valid   (finish_valid),
    .finish_slot    (finish_slot)
  );

  // drain
  egu_bank_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .finish_valid  (finish_valid),
    .finish_slot   (finish_slot),
    .drain_slot    (drain_slot),
    .drain_row     (drain_row),
    .drain_dims    (drain_dims),
    .drain_parity  (drain_parity),
    .drain_written (drain_written),
    .drained_valid (drained_valid),
    .drained_slot  (drained_slot),
    .busy_pair     (pick_pair),
    .read_request  (drain_read_request),
    .read_address  (drain_read_address),
    .read_data     (read_data),
    .out_req       (out_req),
    .out_hdr       (out_hdr),
    .out_take      (out_take),
    .out_pull      (out_pull),
    .out_valid     (out_valid),
    .out_data      (out_data)
  );

  // done from the engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_index <= done_slot;
  end

  // accumulator memory, pair p holds the beats with beat[0] = p
  for (pair = 0; pair < 2; pair++) begin : g_pair
    for (half = 0; half < 2; half++) begin : g_half
      egu_sram_2p128x64 u_sram (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (pick_read_enable[pair] | drain_read_request[pair]),
        .read_address  (read_address[pair]),
        .read_data     (read_data[pair][64*half +: 64]),
        .write_enable  (write_enable[pair]),
        .write_address (write_address),
        .write_data    (write_data[64*half +: 64])
      );
    end
  end

  assign spare_out = '0;
  assign scan_out = '0;

endmodule
