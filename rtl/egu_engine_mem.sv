module egu_engine_mem #(
  parameter int WEIGHT_DEPTH = 26
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         mem_req_valid,
  output logic [31:0]  mem_req_row,
  output logic [1:0]   mem_req_dims,
  output logic         mem_req_state,
  input  logic         mem_req_ready,
  input  logic         mem_rsp_valid,
  input  logic [127:0] mem_rsp_data,
  output logic         mem_rsp_ready,

  input  logic         take,
  input  logic [3:0]   take_slot,
  input  logic [31:0]  take_row,
  input  logic [1:0]   take_dims,
  output logic         state_busy,

  output logic [3:0]   weight_slot,
  input  logic [31:0]  weight_row,
  input  logic [1:0]   weight_dims,

  output logic         weight_valid,
  output logic [127:0] weight_data,
  input  logic         weight_pop,

  input  logic [3:0]   scalar_slot,
  input  logic [15:0]  scalar_select,
  output logic         scalar_acc_valid,
  output logic [31:0]  scalar_acc,
  input  logic         acc_write,
  input  logic [31:0]  acc_value,
  output logic         acc_write_ready,

  input  logic [15:0]  write_select,
  output logic [31:0]  write_acc
);

  localparam int RECORDS = 16;

  // state read waiting for the request register
  logic        state_pending;
  logic [3:0]  state_slot;
  logic [31:0] state_row;
  logic [1:0]  state_dims;

  // rows whose weights are not requested yet
  logic [4:0]  weight_rows;
  logic [5:0]  reserved;
  logic [5:0]  weight_beats;

  // outstanding requests in order
  logic [RECORDS*7-1:0] records;
  logic [6:0]  record_new;
  logic        head_state;
  logic [3:0]  head_slot;
  logic [1:0]  head_dims;
  logic [3:0]  record_head;
  logic [3:0]  record_tail;
  logic [4:0]  record_count;

  logic        request_state;
  logic        request_weight;
  logic        load;
  logic        request_space;

  // the weight header arrives through a registered select and a register, two cycles after the slot changes
  logic [31:0] weight_row_q;
  logic [1:0]  weight_dims_q;
  logic [1:0]  weight_wait;
  logic        weight_fresh;
  logic        take_q;

  assign weight_fresh = weight_wait == 0;
  assign state_busy = state_pending;
  assign weight_beats = 6'(4 << weight_dims_q);
  assign request_state = state_pending && record_count != 5'(RECORDS);
  assign request_weight = weight_fresh && weight_rows != 0 && record_count != 5'(RECORDS) && reserved + weight_beats <= 6'(WEIGHT_DEPTH);
  assign load = request_space && (request_state || request_weight);

  // response side
  logic         response_valid;
  logic [127:0] response_data;
  logic [3:0]   response_beat;
  logic         response_last;
  logic         response_state;
  logic         response_weight;

  assign {head_state, head_slot, head_dims} = records[record_head*7 +: 7];
  assign response_state = response_valid && head_state;
  assign response_weight = response_valid && !head_state;
  assign response_last = response_state || response_beat == 4'((4 << head_dims) - 1);
  assign record_new = request_state ? {1'b1, state_slot, state_dims} : {1'b0, weight_slot, weight_dims_q};

  egu_engine_regfile #(
    .WIDTH (7),
    .DEPTH (RECORDS)
  ) u_records (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (load),
    .write_index (record_tail),
    .write_data  (record_new),
    .entries     (records)
  );

  // read requests
  logic [34:0] request;

  assign request = request_state ? {state_row, state_dims, 1'b1} : {weight_row_q, weight_dims_q, 1'b0};

  // request stage
  egu_engine_port #(
    .WIDTH (35)
  ) u_request_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (load),
    .push_data (request),
    .space     (request_space),
    .valid     (mem_req_valid),
    .data      ({mem_req_row, mem_req_dims, mem_req_state}),
    .ready     (mem_req_ready)
  );

  // header reads, response data and the state read's row
  always_ff @(posedge clk) begin
    weight_row_q <= weight_row;
    weight_dims_q <= weight_dims;
    response_data <= mem_rsp_data;
    if (take) begin
      state_slot <= take_slot;
      state_row <= take_row;
      state_dims <= take_dims;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rsp_ready <= 1'b0;
      weight_wait <= 2'd2;
      take_q <= 1'b0;
      response_valid <= 1'b0;
      state_pending <= 1'b0;
      weight_rows <= '0;
      weight_slot <= '0;
      reserved <= '0;
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
      response_beat <= '0;
    end else begin
      mem_rsp_ready <= 1'b1;
      if (weight_wait != 0) begin
        weight_wait <= weight_wait - 2'd1;
      end
      take_q <= take;
      response_valid <= mem_rsp_valid && mem_rsp_ready;

      if (take) begin
        state_pending <= 1'b1;
      end

      // requests, state reads first
      if (load) begin
        record_tail <= record_tail + 4'd1;
        if (request_state) begin
          state_pending <= 1'b0;
        end else begin
          weight_slot <= weight_slot + 4'd1;
          weight_wait <= 2'd2;
        end
      end
      // a new row counts once its header can be read
      weight_rows <= weight_rows + 5'(take_q) - 5'(load && !request_state);
      reserved <= reserved + (load && !request_state ? weight_beats : 6'd0) - 6'(weight_pop);

      // responses in request order
      if (response_valid) begin
        response_beat <= response_last ? 4'd0 : response_beat + 4'd1;
        if (response_last) begin
          record_head <= record_head + 4'd1;
        end
      end
      record_count <= record_count + 5'(load) - 5'(response_valid && response_last);
    end
  end

  // accumulators by slot, replaced by the new value once the scalar unit has it
  logic [16*32-1:0] acc_entries;
  logic [15:0]      acc_present;
  logic             acc_load;
  logic [3:0]       acc_index;
  logic [31:0]      acc_data;

  // a state beat has the write port first, the scalar unit waits a cycle
  assign acc_write_ready = !response_state;
  assign acc_load = response_state || acc_write;
  assign acc_index = response_state ? head_slot : scalar_slot;
  assign acc_data = response_state ? response_data[31:0] : acc_value;
  always_comb begin
    scalar_acc_valid = 1'b0;
    scalar_acc = '0;
    write_acc = '0;
    for (int i = 0; i < 16; i++) begin
      scalar_acc_valid = scalar_acc_valid | (acc_present[i] & scalar_select[i]);
      scalar_acc = scalar_acc | (acc_entries[i*32 +: 32] & {32{scalar_select[i]}});
      write_acc = write_acc | (acc_entries[i*32 +: 32] & {32{write_select[i]}});
    end
  end

  egu_engine_regfile #(
    .WIDTH (32),
    .DEPTH (16)
  ) u_accumulators (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (acc_load),
    .write_index (acc_index),
    .write_data  (acc_data),
    .entries     (acc_entries)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_present <= '0;
    end else begin
      if (take) begin
        acc_present[take_slot] <= 1'b0;
      end
      if (response_state) begin
        acc_present[head_slot] <= 1'b1;
      end
    end
  end

  // weight queue
  logic [5:0] unused_weight_count;

  egu_engine_queue #(
    .WIDTH (128),
    .DEPTH (WEIGHT_DEPTH)
  ) u_weights (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (response_weight),
    .push_data  (response_data),
    .pop        (weight_pop),
    .head_valid (weight_valid),
    .head_data  (weight_data),
    .count      (unused_weight_count)
  );

endmodule
