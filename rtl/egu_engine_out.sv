module egu_engine_out #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         result_valid,
  input  logic [127:0] result_data,
  input  logic         result_last,
  output logic         result_free,

  output logic [3:0]   write_slot,
  input  logic [31:0]  write_row,
  input  logic [31:0]  write_acc,

  output logic [3:0]   flit_slot,
  input  logic [31:0]  flit_row,
  input  logic [1:0]   flit_dims,
  input  logic         flit_parity,

  output logic [3:0]   done_slot,
  input  logic [1:0]   done_bank,
  input  logic [3:0]   done_bank_slot,
  output logic         row_done,

  output logic         mem_wr_valid,
  output logic [31:0]  mem_wr_row,
  output logic [4:0]   mem_wr_beat,
  output logic [127:0] mem_wr_data,
  output logic         mem_wr_last,
  input  logic         mem_wr_ready,
  input  logic         mem_wr_sent,

  output logic         bcast_valid,
  output logic [175:0] bcast_flit,
  input  logic         bcast_ready,
  input  logic         bcast_sent,

  output logic [3:0]   bank_done_valid,
  output logic [15:0]  bank_done_slot
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  // updated beats, kept until both the write and the broadcast have taken them
  logic [DEPTH*129-1:0] entries;
  logic [POINTER-1:0]   tail;
  logic [DEPTH-1:0]     write_head;
  logic [DEPTH-1:0]     flit_head;
  logic [COUNT-1:0]     write_count;
  logic [COUNT-1:0]     flit_count;
  logic [COUNT-1:0]     write_taken;
  logic [COUNT-1:0]     flit_taken;

  logic write_ready;
  logic flit_ready;
  logic write_load;
  logic flit_load;
  logic write_state;

  // header reads arrive through a registered select and a register, two cycles after the slot changes
  logic [31:0] write_row_q;
  logic [31:0] write_acc_q;
  logic        write_fresh;
  logic [1:0]  write_wait;
  logic [31:0] flit_row_q;
  logic [1:0]  flit_dims_q;
  logic        flit_parity_q;
  logic        flit_fresh;
  logic [1:0]  flit_wait;
  logic [1:0]  done_bank_q;
  logic [3:0]  done_bank_slot_q;
  logic        done_fresh;
  logic [1:0]  done_wait;

  assign write_fresh = write_wait == 0;
  assign flit_fresh = flit_wait == 0;
  assign done_fresh = done_wait == 0;

  always_ff @(posedge clk) begin
    write_row_q <= write_row;
    write_acc_q <= write_acc;
    flit_row_q <= flit_row;
    flit_dims_q <= flit_dims;
    flit_parity_q <= flit_parity;
    done_bank_q <= done_bank;
    done_bank_slot_q <= done_bank_slot;
  end

  assign write_ready = write_count != 0;
  assign flit_ready = flit_count != 0;
  assign result_free = write_taken != 0 && flit_taken != 0;

  egu_engine_regfile #(
    .WIDTH (129),
    .DEPTH (DEPTH)
  ) u_entries (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (result_valid),
    .write_index (tail),
    .write_data  ({result_last, result_data}),
    .entries     (entries)
  );

  logic [128:0] write_entry;
  logic [128:0] flit_entry;

  // one-hot read pointers, so the selects need no decoder
  always_comb begin
    write_entry = '0;
    flit_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      write_entry = write_entry | (entries[i*129 +: 129] & {129{write_head[i]}});
      flit_entry = flit_entry | (entries[i*129 +: 129] & {129{flit_head[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      write_count <= '0;
      flit_count <= '0;
      write_taken <= '0;
      flit_taken <= '0;
    end else begin
      if (result_valid) begin
        tail <= tail == POINTER'(DEPTH - 1) ? '0 : tail + 1'b1;
      end
      write_count <= write_count + COUNT'(result_valid) - COUNT'(write_load && !write_state);
      flit_count <= flit_count + COUNT'(result_valid) - COUNT'(flit_load);
      write_taken <= write_taken + COUNT'(write_load && !write_state) - COUNT'(result_free);
      flit_taken <= flit_taken + COUNT'(flit_load) - COUNT'(result_free);
    end
  end

  // the state beat goes out once the row's first weight beat is here
  logic [3:0]   write_beat;
  logic         write_entry_last;
  logic         write_space;
  logic [165:0] write_data;

  assign write_load = write_space && write_ready && write_fresh;
  assign write_entry_last = write_entry[128];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= 1'b1;
      write_beat <= '0;
      write_head <= DEPTH'(1);
      write_slot <= '0;
      write_wait <= 2'd2;
    end else begin
      if (write_wait != 0) begin
        write_wait <= write_wait - 2'd1;
      end
      if (write_load) begin
        if (write_state) begin
          write_state <= 1'b0;
        end else begin
          write_head <= {write_head[DEPTH-2:0], write_head[DEPTH-1]};
          write_beat <= write_beat + 4'd1;
          if (write_entry_last) begin
            write_state <= 1'b1;
            write_beat <= '0;
            write_slot <= write_slot + 4'd1;
            write_wait <= 2'd2;
          end
        end
      end
    end
  end

  // row, beat, data, last
  always_comb begin
    if (write_state) begin
      write_data = {write_row_q, 5'd0, 96'd0, write_acc_q, 1'b0};
    end else begin
      write_data = {write_row_q, {1'b0, write_beat} + 5'd1, write_entry[127:0], write_entry_last};
    end
  end

  // write stage
  egu_engine_port #(
    .WIDTH (166)
  ) u_write_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (write_load),
    .push_data (write_data),
    .space     (write_space),
    .valid     (mem_wr_valid),
    .data      ({mem_wr_row, mem_wr_beat, mem_wr_data, mem_wr_last}),
    .ready     (mem_wr_ready)
  );

  // broadcast flits
  logic [3:0]   flit_beat;
  logic         flit_entry_last;
  logic         flit_space;
  logic [166:0] flit_data;
  logic [166:0] flit_fields;

  assign flit_load = flit_space && flit_ready && flit_fresh;
  assign flit_entry_last = flit_entry[128];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_beat <= '0;
      flit_head <= DEPTH'(1);
      flit_slot <= '0;
      flit_wait <= 2'd2;
    end else begin
      if (flit_wait != 0) begin
        flit_wait <= flit_wait - 2'd1;
      end
      if (flit_load) begin
        flit_head <= {flit_head[DEPTH-2:0], flit_head[DEPTH-1]};
        flit_beat <= flit_beat + 4'd1;
        if (flit_entry_last) begin
          flit_beat <= '0;
          flit_slot <= flit_slot + 4'd1;
          flit_wait <= 2'd2;
        end
      end
    end
  end

  // reserved bit, parity, dimensions, beat, count of one, row, values
  assign flit_data = {flit_parity_q, flit_dims_q, flit_beat, flit_row_q, flit_entry[127:0]};

  // broadcast stage; the reserved bit and the count field are constants and need no register
  egu_engine_port #(
    .WIDTH (167)
  ) u_flit_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (flit_load),
    .push_data (flit_data),
    .space     (flit_space),
    .valid     (bcast_valid),
    .data      (flit_fields),
    .ready     (bcast_ready)
  );

  assign bcast_flit = {1'b0, flit_fields[166:160], 8'd1, flit_fields[159:0]};

  // a row is done once the top reports its last write beat and last flit at the pins
  logic       wr_sent_q;
  logic       bcast_sent_q;
  logic [4:0] wr_pending;
  logic [4:0] bcast_pending;
  logic       done;

  assign done = wr_pending != 0 && bcast_pending != 0 && done_fresh;
  assign row_done = done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_sent_q <= 1'b0;
      bcast_sent_q <= 1'b0;
      wr_pending <= '0;
      bcast_pending <= '0;
      done_slot <= '0;
      done_wait <= 2'd2;
      bank_done_valid <= '0;
    end else begin
      wr_sent_q <= mem_wr_sent;
      bcast_sent_q <= bcast_sent;
      wr_pending <= wr_pending + 5'(wr_sent_q) - 5'(done);
      bcast_pending <= bcast_pending + 5'(bcast_sent_q) - 5'(done);
      bank_done_valid <= '0;
      if (done_wait != 0) begin
        done_wait <= done_wait - 2'd1;
      end
      if (done) begin
        done_wait <= 2'd2;
        bank_done_valid[done_bank_q] <= 1'b1;
        done_slot <= done_slot + 4'd1;
      end
    end
  end

  // constant part-select bases, as in the lanes' beat assembly
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (done && done_bank_q == 2'(bank)) begin
        bank_done_slot[bank*4 +: 4] <= done_bank_slot_q;
      end
    end
  end

endmodule
