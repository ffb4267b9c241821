`timescale 1ns / 1ps

module egu_tb;

  localparam int MAX_ROWS = 256;
  localparam int MAX_INSTANCES = 8;
  localparam int MAX_FLITS = 8192;
  localparam int MAX_RING = 256;
  localparam int MAX_EXPECT = 1 << 17;
  localparam int EXPECT_LINES = 18;
  localparam int CONFIG_WORDS = 64;
  localparam int PORTS = 5;
  localparam int RING_LATENCY = 2;
  localparam int BOOT_CYCLES = 40;
  localparam int BOOT_RING_CYCLES = 4;
  localparam int DRAIN_CYCLES = 300;
  localparam logic [31:0] NONE = 32'hFFFF_FFFF;

  // config word positions, as written by the case generator
  localparam int C_ROWS = 0;
  localparam int C_MAX_INSTANCES = 1;
  localparam int C_ALTERNATIVES = 2;
  localparam int C_FLITS = 3;
  localparam int C_PORT_START = 4;
  localparam int C_PORT_COUNT = 9;
  localparam int C_RING_ENTRIES = 14;
  localparam int C_MEM_LATENCY = 15;
  localparam int C_MEM_GAP = 16;
  localparam int C_REQ_READY_LOW = 17;
  localparam int C_WR_READY_LOW = 18;
  localparam int C_WR_HOLD_ROW = 19;
  localparam int C_WR_HOLD_CYCLES = 20;
  localparam int C_BCAST_DELAY = 21;
  localparam int C_BCAST_INIT = 22;
  localparam int C_BCAST_HOLD_START = 23;
  localparam int C_BCAST_HOLD_END = 24;
  localparam int C_RESET_AT = 25;
  localparam int C_RESET_HOLD = 26;
  localparam int C_RESET_CONDITIONS = 27;
  localparam int C_RESET_DEADLINE = 28;
  localparam int C_WATCHDOG = 29;
  localparam int C_FIGURES = 30;
  localparam int C_ROW_SKIP = 31;
  localparam int C_ROW_LIMIT = 32;
  localparam int C_MEASURE_ROW = 33;
  localparam int C_MEASURE_NAME = 37;
  localparam int C_MEASURE_LIMIT = 41;
  localparam int C_MEASURE_RELATIVE = 45;
  localparam int C_SEED = 46;
  localparam int C_WR_HOLD_INSTANCE = 47;
  localparam int C_BCAST_HOLD_ROW = 48;
  localparam int C_BCAST_HOLD_CYCLES = 49;
  localparam int C_STREAM_LIMIT = 54;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // ports of the design
  logic [4:0] port_valid = '0;
  logic [175:0] port_flit [PORTS];
  logic [4:0] port_credit;
  logic bcast_valid;
  logic [175:0] bcast_flit;
  logic bcast_credit = 1'b0;
  logic mem_req_valid;
  logic [31:0] mem_req_row;
  logic [1:0] mem_req_dims;
  logic mem_req_state;
  logic mem_req_ready = 1'b0;
  logic mem_rsp_valid = 1'b0;
  logic [127:0] mem_rsp_data = '0;
  logic mem_rsp_ready;
  logic mem_wr_valid;
  logic [31:0] mem_wr_row;
  logic [4:0] mem_wr_beat;
  logic [127:0] mem_wr_data;
  logic mem_wr_last;
  logic mem_wr_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;

  egu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .link0_valid    (port_valid[0]),
    .link0_flit     (port_flit[0]),
    .link0_credit   (port_credit[0]),
    .link1_valid    (port_valid[1]),
    .link1_flit     (port_flit[1]),
    .link1_credit   (port_credit[1]),
    .link2_valid    (port_valid[2]),
    .link2_flit     (port_flit[2]),
    .link2_credit   (port_credit[2]),
    .link3_valid    (port_valid[3]),
    .link3_flit     (port_flit[3]),
    .link3_credit   (port_credit[3]),
    .local_valid    (port_valid[4]),
    .local_flit     (port_flit[4]),
    .local_credit   (port_credit[4]),
    .bcast_valid    (bcast_valid),
    .bcast_flit     (bcast_flit),
    .bcast_credit   (bcast_credit),
    .mem_req_valid  (mem_req_valid),
    .mem_req_row    (mem_req_row),
    .mem_req_dims   (mem_req_dims),
    .mem_req_state  (mem_req_state),
    .mem_req_ready  (mem_req_ready),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_data   (mem_rsp_data),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_wr_valid   (mem_wr_valid),
    .mem_wr_row     (mem_wr_row),
    .mem_wr_beat    (mem_wr_beat),
    .mem_wr_data    (mem_wr_data),
    .mem_wr_last    (mem_wr_last),
    .mem_wr_ready   (mem_wr_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // case data
  string test;
  real period_ns;
  logic [31:0] config_words [CONFIG_WORDS];
  logic [127:0] row_words [MAX_ROWS];
  logic [127:0] weight_words [MAX_ROWS * 16];
  logic [127:0] expect_words [MAX_EXPECT];
  logic [319:0] flit_words [MAX_FLITS];
  logic [255:0] ring_words [MAX_RING];
  int row_lookup [logic [31:0]];

  int rows;
  int max_instances;
  int alternatives;
  int failures = 0;

  // row bookkeeping
  int dims_of [MAX_ROWS];
  int instances_of [MAX_ROWS];
  bit optional_of [MAX_ROWS];
  logic [31:0] image_state [MAX_ROWS];
  logic [127:0] image_weights [MAX_ROWS * 16];
  int writes_done [MAX_ROWS];
  int bcast_done [MAX_ROWS];
  int state_reads [MAX_ROWS];
  int bcast_next [MAX_ROWS];
  logic [3:0] match [MAX_ROWS][MAX_INSTANCES];
  longint state_time [MAX_ROWS];
  int completed_total = 0;
  bit quiet = 1'b0;

  // events passed between the two clock domains
  bit core_reset_ended = 1'b0;
  int ring_seen = 0;
  bit ring_finished = 1'b0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0t %s: %s", $time, test, message);
  endfunction

  function automatic int row_index(logic [31:0] row);
    if (row_lookup.exists(row))
      return row_lookup[row];
    return -1;
  endfunction

  function automatic logic [127:0] expected_line(int row, int k, int alternative, int line);
    return expect_words[((row * max_instances + k) * alternatives + alternative) * EXPECT_LINES + line];
  endfunction

  function automatic int alternatives_of(int row, int k);
    return int'(expected_line(row, k, 0, 0)[15:8]);
  endfunction

  // compare one beat against every alternative still possible for this instance
  function automatic void check_beat(int row, int k, int line, logic [127:0] data, string what);
    logic [3:0] hits;
    int count;
    count = alternatives_of(row, k);
    hits = '0;
    for (int a = 0; a < count; a++)
      if (expected_line(row, k, a, line) == data)
        hits[a] = 1'b1;
    if ((match[row][k] & hits) == '0) begin
      fail($sformatf("%s row %08h instance %0d beat %0d: got %032h, expected %032h%s", what,
                     row_words[row][31:0], k, line - 1, data, expected_line(row, k, 0, line),
                     count > 1 ? " (or another alternative, but never a mix)" : ""));
      match[row][k] = 4'hF;
    end else begin
      match[row][k] = match[row][k] & hits;
    end
  endfunction

  // core domain partners

  longint cycle = 0;
  longint epoch = 0;
  int resets_seen = 0;
  int low_cycles = 0;
  int lfsr = 1;

  // senders
  int next_entry [PORTS];
  int end_entry [PORTS];
  int credits [PORTS];
  int credit_pulses [PORTS];
  int flits_sent [PORTS];
  longint last_send [PORTS];
  longint condition_since [PORTS];
  longint first_credit [PORTS];
  longint last_credit [PORTS];
  int initial_pulses [PORTS];
  longint stream_first [PORTS];
  longint stream_done [PORTS];
  int stream_total [PORTS];
  int stream_sent [PORTS];
  int stream_sequence [PORTS];

  // memory
  logic [127:0] response_data [$];
  longint response_due [$];
  int response_row [$];
  bit response_state [$];
  bit response_last [$];
  longint last_due = 0;
  bit weight_burst_open = 1'b0;
  bit write_open = 1'b0;
  int write_row = 0;
  int write_next = 0;
  logic [127:0] write_beats [17];
  longint hold_until = 0;
  bit hold_done = 1'b0;
  bit previous_req_stalled = 1'b0;
  logic [34:0] previous_req;
  bit previous_wr_stalled = 1'b0;
  logic [165:0] previous_wr;
  longint retire_time [$];
  int write_order [$];
  int bcast_order [$];
  longint state_to_write_min = -1;

  // broadcast receiver
  int dut_credits = 0;
  longint credit_due [$];
  int initial_bcast = 0;
  longint bcast_hold_until = -1;

  // core reset event
  bit reset_fired = 1'b0;
  longint reset_release = 0;

  // measurements
  int measure_row [4];
  longint measure_first [4];
  longint measure_done [4];
  int measure_flits [4];
  int measure_sequence [4][PORTS];
  int measure_total [4];
  logic [4:0] drive_valid = '0;
  logic [175:0] drive_flit [PORTS];

  // load the case
  initial begin
    string directory;
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test given");
      $finish(0);
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    directory = {"tests/cases/", test, "/"};
    foreach (config_words[i])
      config_words[i] = '0;
    foreach (expect_words[i])
      expect_words[i] = '0;
    $readmemh({directory, "config.hex"}, config_words);
    $readmemh({directory, "rows.hex"}, row_words);
    $readmemh({directory, "weights.hex"}, weight_words);
    $readmemh({directory, "expect.hex"}, expect_words);
    $readmemh({directory, "flits.hex"}, flit_words);
    $readmemh({directory, "ring.hex"}, ring_words);
    rows = int'(config_words[C_ROWS]);
    max_instances = int'(config_words[C_MAX_INSTANCES]);
    alternatives = int'(config_words[C_ALTERNATIVES]);
    if (rows == 0 || rows > MAX_ROWS || max_instances > MAX_INSTANCES || alternatives > 4) begin
      $display("BENCH FAIL %s: case files missing or out of range", test);
      $finish(0);
    end
    for (int r = 0; r < rows; r++) begin
      row_lookup[row_words[r][31:0]] = r;
      dims_of[r] = 16 << row_words[r][33:32];
      instances_of[r] = int'(row_words[r][47:40]);
      optional_of[r] = row_words[r][48];
      image_state[r] = row_words[r][95:64];
      for (int b = 0; b < 16; b++)
        image_weights[r * 16 + b] = weight_words[r * 16 + b];
      writes_done[r] = 0;
      bcast_done[r] = 0;
      state_reads[r] = 0;
      bcast_next[r] = 0;
      state_time[r] = -1;
      for (int k = 0; k < MAX_INSTANCES; k++)
        match[r][k] = k < instances_of[r] ? 4'((1 << alternatives_of(r, k)) - 1) : 4'h0;
    end
    foreach (port_flit[p])
      port_flit[p] = '0;
    for (int p = 0; p < PORTS; p++) begin
      next_entry[p] = int'(config_words[C_PORT_START + p]);
      end_entry[p] = next_entry[p] + int'(config_words[C_PORT_COUNT + p]);
      credits[p] = 0;
      credit_pulses[p] = 0;
      flits_sent[p] = 0;
      last_send[p] = -100;
      condition_since[p] = -1;
      first_credit[p] = -1;
      last_credit[p] = 0;
      initial_pulses[p] = 0;
      stream_first[p] = -1;
      stream_done[p] = -1;
      stream_total[p] = 0;
      stream_sent[p] = 0;
      stream_sequence[p] = 0;
      for (int i = next_entry[p]; i < end_entry[p]; i++)
        if (flit_words[i][307])
          stream_total[p]++;
    end
    lfsr = int'(config_words[C_SEED]) | 1;

    // measured rows: flits of their single instance
    for (int m = 0; m < 4; m++) begin
      measure_row[m] = config_words[C_MEASURE_ROW + m] == NONE ? -1 : int'(config_words[C_MEASURE_ROW + m]);
      measure_first[m] = -1;
      measure_done[m] = -1;
      measure_flits[m] = 0;
      measure_total[m] = 0;
      for (int p = 0; p < PORTS; p++)
        measure_sequence[m][p] = 0;
      if (measure_row[m] >= 0)
        for (int i = 0; i < int'(config_words[C_FLITS]); i++)
          if (flit_words[i][159:128] == row_words[measure_row[m]][31:0] && !flit_words[i][305])
            measure_total[m]++;
    end
    $display("bench: test %s, %0d rows, clk period %0.3f ns", test, rows, period_ns);

    fork
      begin : core_clock
        int period_ps;
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        forever begin
          #((period_ps - period_ps / 2) / 1000.0);
          clk = 1'b1;
          #((period_ps / 2) / 1000.0);
          clk = 1'b0;
        end
      end
      begin : ring_clock
        #0.37;
        forever begin
          #5.0;
          ring_clk = 1'b1;
          #5.0;
          ring_clk = 1'b0;
        end
      end
    join_none
  end

  function automatic bit random_low(int threshold);
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >>> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return (lfsr & 255) < threshold;
  endfunction

  function automatic void reset_partners();
    for (int p = 0; p < PORTS; p++) begin
      credits[p] = 0;
      condition_since[p] = -1;
      first_credit[p] = -1;
      initial_pulses[p] = 0;
      credit_pulses[p] = 0;
      flits_sent[p] = 0;
      // the rest of this epoch's stimulus is dropped
      if (resets_seen > 1) begin
        while (next_entry[p] < end_entry[p] && flit_words[next_entry[p]][304] == 1'b0)
          next_entry[p]++;
      end
    end
    response_data.delete();
    response_due.delete();
    response_row.delete();
    response_state.delete();
    response_last.delete();
    last_due = 0;
    weight_burst_open = 1'b0;
    write_open = 1'b0;
    previous_req_stalled = 1'b0;
    previous_wr_stalled = 1'b0;
    credit_due.delete();
    dut_credits = 0;
    initial_bcast = 0;
    write_order.delete();
    bcast_order.delete();
    for (int r = 0; r < rows; r++) begin
      bcast_next[r] = 0;
      state_reads[r] = writes_done[r];
    end
  endfunction

  function automatic bit all_done();
    for (int p = 0; p < PORTS; p++)
      if (next_entry[p] < end_entry[p])
        return 1'b0;
    for (int r = 0; r < rows; r++)
      if (!optional_of[r] && (writes_done[r] < instances_of[r] || bcast_done[r] < instances_of[r]))
        return 1'b0;
    return 1'b1;
  endfunction

  // memory side of one clock edge
  task automatic memory_edge();
    int r;
    int beats;
    longint due;
    logic [34:0] request;
    logic [165:0] write;

    // read responses
    if (mem_rsp_valid && mem_rsp_ready) begin
      if (response_state[0])
        state_time[response_row[0]] = cycle;
      weight_burst_open = !response_state[0] && !response_last[0];
      void'(response_data.pop_front());
      void'(response_due.pop_front());
      void'(response_row.pop_front());
      void'(response_state.pop_front());
      void'(response_last.pop_front());
    end

    // read requests
    request = {mem_req_state, mem_req_dims, mem_req_row};
    if (previous_req_stalled && (!mem_req_valid || request != previous_req))
      fail($sformatf("mem_req dropped or changed while stalled (%09h to %09h)", previous_req, request));
    if (mem_req_valid && mem_req_ready) begin
      r = row_index(mem_req_row);
      if (r < 0) begin
        fail($sformatf("read of unknown row %08h", mem_req_row));
      end else begin
        if (16 << mem_req_dims != dims_of[r])
          fail($sformatf("read of row %08h with dims code %0d", mem_req_row, mem_req_dims));
        if (write_open && write_row == r)
          fail($sformatf("read of row %08h accepted before its write burst completed", mem_req_row));
        if (mem_req_state) begin
          if (state_reads[r] != writes_done[r])
            fail($sformatf("state read of row %08h accepted before the write of its previous instance",
                           mem_req_row));
          state_reads[r]++;
        end
        beats = mem_req_state ? 1 : dims_of[r] / 4;
        for (int b = 0; b < beats; b++) begin
          due = b == 0 ? cycle + int'(config_words[C_MEM_LATENCY]) : last_due + 1 + int'(config_words[C_MEM_GAP]);
          if (due <= last_due)
            due = last_due + 1 + int'(config_words[C_MEM_GAP]);
          last_due = due;
          response_due.push_back(due);
          response_row.push_back(r);
          response_state.push_back(mem_req_state);
          response_last.push_back(b == beats - 1);
          // bits above the accumulator are not part of the state, so they carry a pattern
          response_data.push_back(mem_req_state ? {96'hA5A5_5A5A_DEAD_BEEF_0F0F_F0F0, image_state[r]}
                                                : image_weights[r * 16 + b]);
        end
      end
    end
    previous_req_stalled = mem_req_valid && !mem_req_ready;
    previous_req = request;

    // writes
    write = {mem_wr_last, mem_wr_beat, mem_wr_row, mem_wr_data};
    if (previous_wr_stalled && (!mem_wr_valid || write != previous_wr))
      fail("mem_wr dropped or changed while stalled");
    if (mem_wr_valid && mem_wr_ready) begin
      r = row_index(mem_wr_row);
      if (r < 0) begin
        fail($sformatf("write of unknown row %08h", mem_wr_row));
      end else if (write_open && r != write_row) begin
        fail($sformatf("write beat of row %08h inside the burst of row %08h", mem_wr_row,
                       row_words[write_row][31:0]));
      end else if (int'(mem_wr_beat) != (write_open ? write_next : 0)) begin
        fail($sformatf("write of row %08h beat %0d, expected beat %0d", mem_wr_row, mem_wr_beat,
                       write_open ? write_next : 0));
      end else if (mem_wr_last != (int'(mem_wr_beat) == dims_of[r] / 4)) begin
        fail($sformatf("write of row %08h beat %0d with last %0d", mem_wr_row, mem_wr_beat, mem_wr_last));
      end else if (writes_done[r] >= instances_of[r]) begin
        fail($sformatf("write of row %08h beyond its %0d instances", mem_wr_row, instances_of[r]));
      end else begin
        if (!write_open) begin
          write_open = 1'b1;
          write_row = r;
          write_order.push_back(r);
          if (state_time[r] >= 0) begin
            if (state_to_write_min < 0 || cycle - state_time[r] < state_to_write_min)
              state_to_write_min = cycle - state_time[r];
          end
        end
        check_beat(r, writes_done[r], int'(mem_wr_beat) + 1, mem_wr_data, "mem_wr");
        write_beats[mem_wr_beat] = mem_wr_data;
        write_next = int'(mem_wr_beat) + 1;
        if (r == int'(config_words[C_WR_HOLD_ROW]) && !hold_done
            && writes_done[r] == int'(config_words[C_WR_HOLD_INSTANCE])
            && int'(mem_wr_beat) == dims_of[r] / 4 - 1) begin
          hold_until = cycle + int'(config_words[C_WR_HOLD_CYCLES]);
          hold_done = 1'b1;
        end
        if (mem_wr_last) begin
          image_state[r] = write_beats[0][31:0];
          for (int b = 0; b < dims_of[r] / 4; b++)
            image_weights[r * 16 + b] = write_beats[b + 1];
          writes_done[r]++;
          write_open = 1'b0;
          retire_time.push_back(cycle);
        end
      end
    end
    previous_wr_stalled = mem_wr_valid && !mem_wr_ready;
    previous_wr = write;

    // next cycle's handshakes
    mem_req_ready <= !random_low(int'(config_words[C_REQ_READY_LOW]));
    mem_wr_ready <= cycle >= hold_until && !random_low(int'(config_words[C_WR_READY_LOW]));
    if (response_due.size() > 0 && response_due[0] <= cycle + 1) begin
      mem_rsp_valid <= 1'b1;
      mem_rsp_data <= response_data[0];
    end else begin
      mem_rsp_valid <= 1'b0;
      mem_rsp_data <= '0;
    end
  endtask

  // broadcast receiver side of one clock edge
  task automatic bcast_edge();
    int r;
    int k;
    int beat;
    longint due;
    if (bcast_valid) begin
      r = row_index(bcast_flit[159:128]);
      beat = int'(bcast_flit[171:168]);
      if (dut_credits <= 0)
        fail("broadcast flit sent without a credit");
      dut_credits--;
      due = cycle + int'(config_words[C_BCAST_DELAY]);
      if (config_words[C_BCAST_HOLD_START] != NONE && resets_seen == 1
          && epoch >= longint'(config_words[C_BCAST_HOLD_START])) begin
        if (config_words[C_BCAST_HOLD_END] == NONE)
          due = 64'h7FFF_FFFF_FFFF;
        else if (due < longint'(config_words[C_BCAST_HOLD_END]) + (cycle - epoch))
          due = longint'(config_words[C_BCAST_HOLD_END]) + (cycle - epoch);
      end
      if (r >= 0 && r == int'(config_words[C_BCAST_HOLD_ROW]) && bcast_hold_until < 0)
        bcast_hold_until = cycle + longint'(config_words[C_BCAST_HOLD_CYCLES]);
      if (cycle < bcast_hold_until && due < bcast_hold_until)
        due = bcast_hold_until;
      credit_due.push_back(due);
      if (r < 0) begin
        fail($sformatf("broadcast of unknown row %08h", bcast_flit[159:128]));
      end else begin
        k = bcast_done[r];
        if (k >= instances_of[r])
          fail($sformatf("broadcast of row %08h beyond its %0d instances", bcast_flit[159:128], instances_of[r]));
        else if (bcast_flit[175] || bcast_flit[167:160] != 8'd1 || 16 << bcast_flit[173:172] != dims_of[r]
                 || bcast_flit[174] != expected_line(r, k, 0, 0)[0] || beat != bcast_next[r])
          fail($sformatf("broadcast header %012h of row %08h instance %0d, expected beat %0d parity %0d",
                         bcast_flit[175:128], bcast_flit[159:128], k, bcast_next[r], expected_line(r, k, 0, 0)[0]));
        else begin
          if (beat == 0)
            bcast_order.push_back(r);
          check_beat(r, k, beat + 2, bcast_flit[127:0], "broadcast");
          bcast_next[r] = beat + 1;
          if (beat == dims_of[r] / 4 - 1) begin
            bcast_next[r] = 0;
            bcast_done[r]++;
            completed_total++;
          end
        end
      end
    end

    // rows leave in the order the engine took them, on both outputs
    while (write_order.size() > 0 && bcast_order.size() > 0) begin
      if (write_order[0] != bcast_order[0])
        fail($sformatf("row %08h written in the place where row %08h was broadcast",
                       row_words[write_order[0]][31:0], row_words[bcast_order[0]][31:0]));
      void'(write_order.pop_front());
      void'(bcast_order.pop_front());
    end

    // the credit pulse driven last cycle reaches the design at this edge
    if (bcast_credit)
      dut_credits++;
    if (epoch >= longint'(config_words[C_BCAST_INIT]) && initial_bcast < 4) begin
      bcast_credit <= 1'b1;
      initial_bcast++;
    end else if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      bcast_credit <= 1'b1;
      void'(credit_due.pop_front());
    end else begin
      bcast_credit <= 1'b0;
    end
  endtask

  // link and local senders
  task automatic sender_edge(int p);
    logic [319:0] entry;
    bit ready;
    int wait_row;
    int r;
    if (port_credit[p]) begin
      last_credit[p] = cycle;
      credits[p]++;
      credit_pulses[p]++;
      if (first_credit[p] < 0) begin
        first_credit[p] = epoch;
        if (epoch < 19 || epoch > 21)
          fail($sformatf("port %0d first credit %0d cycles after the reset pin rose, expected 20", p, epoch));
      end
      if (initial_pulses[p] < 4) begin
        if (epoch != first_credit[p] + initial_pulses[p])
          fail($sformatf("port %0d initial credits not in 4 consecutive cycles", p));
        initial_pulses[p]++;
      end
      if (credits[p] > 4)
        fail($sformatf("port %0d holds %0d credits", p, credits[p]));
    end

    // measurement: credits back for every flit of the measured row
    for (int m = 0; m < 4; m++)
      if (measure_row[m] >= 0 && measure_first[m] >= 0 && measure_done[m] < 0
          && measure_flits[m] == measure_total[m]) begin
        bit done;
        done = 1'b1;
        for (int q = 0; q < PORTS; q++)
          if (credit_pulses[q] - 4 < measure_sequence[m][q])
            done = 1'b0;
        if (done)
          measure_done[m] = cycle;
      end

    // stream measurement: credits back for every flit of the port's stream
    if (stream_total[p] > 0 && stream_sent[p] == stream_total[p] && stream_done[p] < 0
        && credit_pulses[p] - 4 >= stream_sequence[p])
      stream_done[p] = cycle;

    drive_valid[p] = 1'b0;
    if (next_entry[p] >= end_entry[p])
      return;
    entry = flit_words[next_entry[p]];
    // an epoch mark starts the stimulus after the core reset
    if (entry[304] && resets_seen < 2)
      return;
    ready = epoch >= longint'(entry[303:272]);
    wait_row = int'(entry[223:208]);
    if (wait_row != 16'hFFFF && bcast_done[wait_row] < int'(entry[231:224]))
      ready = 1'b0;
    wait_row = int'(entry[247:232]);
    if (wait_row != 16'hFFFF && bcast_done[wait_row] < int'(entry[255:248]))
      ready = 1'b0;
    if (ring_seen < int'(entry[271:256]))
      ready = 1'b0;
    if (!ready) begin
      condition_since[p] = -1;
      return;
    end
    if (condition_since[p] < 0)
      condition_since[p] = cycle;
    if (cycle - condition_since[p] < longint'(entry[207:192]) || cycle - last_send[p] <= longint'(entry[191:176]))
      return;
    // a flit marked to break the credit rule goes only once the receiver has been full for a while
    if (entry[306]) begin
      if (credits[p] != 0 || cycle - last_credit[p] < 40 || cycle - last_send[p] < 40)
        return;
    end else if (credits[p] == 0) begin
      return;
    end else if (entry[307] && credits[p] == 1 && port_credit[p]) begin
      // a stream's partner registers the credit, so it spends each pulse an edge after the pin
      return;
    end
    drive_valid[p] = 1'b1;
    drive_flit[p] = entry[175:0];
    if (entry[306])
      $display("bench: port %0d sends a flit without a credit at cycle %0d", p, cycle);
    else
      credits[p]--;
    flits_sent[p]++;
    if (entry[307]) begin
      if (stream_first[p] < 0)
        stream_first[p] = cycle;
      stream_sent[p]++;
      stream_sequence[p] = flits_sent[p];
    end
    last_send[p] = cycle;
    condition_since[p] = -1;
    next_entry[p]++;
    r = row_index(entry[159:128]);
    for (int m = 0; m < 4; m++)
      if (r >= 0 && r == measure_row[m] && !entry[305]) begin
        if (measure_first[m] < 0)
          measure_first[m] = cycle;
        measure_flits[m]++;
        measure_sequence[m][p] = flits_sent[p];
      end
  endtask

  // outputs that must stay low while the core domain is in reset
  task automatic check_reset_outputs();
    if (port_credit != '0 || mem_rsp_ready || mem_req_valid || mem_wr_valid || bcast_valid)
      fail($sformatf("core outputs active in reset: credit %05b rsp_ready %0d req %0d wr %0d bcast %0d",
                     port_credit, mem_rsp_ready, mem_req_valid, mem_wr_valid, bcast_valid));
  endtask

  bit reset_conditions_met;
  longint drain_left = -1;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      low_cycles++;
      epoch = 0;
      // the synchronizer takes two edges and the partitions one more
      if (low_cycles >= 5)
        check_reset_outputs();
      if (low_cycles == 1) begin
        resets_seen++;
        reset_partners();
      end
      port_valid <= '0;
      // a partner that pulses credits into a domain in reset, which must ignore them
      bcast_credit <= reset_fired && config_words[C_RESET_CONDITIONS][3] && low_cycles >= 5 && low_cycles < 9;
      mem_req_ready <= 1'b0;
      mem_wr_ready <= 1'b0;
      mem_rsp_valid <= 1'b0;
      if (resets_seen == 1 && cycle >= BOOT_CYCLES)
        rst_n <= 1'b1;
      if (reset_fired && cycle >= reset_release)
        rst_n <= 1'b1;
    end else begin
      low_cycles = 0;
      epoch++;
      if (epoch <= 3)
        check_reset_outputs();
      if (epoch >= 8 && !mem_rsp_ready)
        fail("mem_rsp_ready low out of reset");
      if (reset_fired && resets_seen == 2 && epoch == 3)
        core_reset_ended = 1'b1;

      memory_edge();
      bcast_edge();
      for (int p = 0; p < PORTS; p++)
        sender_edge(p);
      port_valid <= drive_valid;
      for (int p = 0; p < PORTS; p++)
        port_flit[p] <= drive_flit[p];

      // the core reset of this run, once its conditions hold
      if (!reset_fired && config_words[C_RESET_AT] != NONE && epoch >= longint'(config_words[C_RESET_AT])) begin
        reset_conditions_met = 1'b1;
        if (config_words[C_RESET_CONDITIONS][0] && !(credits[0] == 0 && next_entry[0] < end_entry[0]))
          reset_conditions_met = 1'b0;
        if (config_words[C_RESET_CONDITIONS][1] && dut_credits != 0)
          reset_conditions_met = 1'b0;
        if (config_words[C_RESET_CONDITIONS][2] && !weight_burst_open)
          reset_conditions_met = 1'b0;
        if (reset_conditions_met
            || epoch >= longint'(config_words[C_RESET_AT]) + longint'(config_words[C_RESET_DEADLINE])) begin
          if (!reset_conditions_met)
            fail($sformatf("core reset conditions not reached: link0 credits %0d, broadcast credits %0d, weight burst %0d",
                           credits[0], dut_credits, weight_burst_open));
          $display("bench: core reset at cycle %0d (link0 credits %0d, broadcast credits %0d, weight burst open %0d)",
                   cycle, credits[0], dut_credits, weight_burst_open);
          reset_fired = 1'b1;
          reset_release = cycle + longint'(config_words[C_RESET_HOLD]);
          rst_n <= 1'b0;
        end
      end
    end

    quiet = all_done();
    if (quiet && ring_finished && (config_words[C_RESET_AT] == NONE || reset_fired) && rst_n) begin
      if (drain_left < 0)
        drain_left = DRAIN_CYCLES;
      else if (drain_left > 0)
        drain_left--;
      else
        finish_run();
    end else begin
      drain_left = -1;
    end

    if (cycle >= longint'(config_words[C_WATCHDOG])) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
      report_progress();
      $finish(0);
    end
  end

  task automatic report_progress();
    int shown;
    for (int p = 0; p < PORTS; p++)
      $display("bench: port %0d at entry %0d of %0d, %0d credits", p,
               next_entry[p] - int'(config_words[C_PORT_START + p]), int'(config_words[C_PORT_COUNT + p]), credits[p]);
    shown = 0;
    for (int r = 0; r < rows && shown < 12; r++)
      if (!optional_of[r] && (writes_done[r] < instances_of[r] || bcast_done[r] < instances_of[r])) begin
        $display("bench: row %08h written %0d, broadcast %0d of %0d instances", row_words[r][31:0],
                 writes_done[r], bcast_done[r], instances_of[r]);
        shown++;
      end
    $display("bench: broadcast credits held by the design %0d, ring frames seen %0d", dut_credits, ring_seen);
  endtask

  task automatic finish_run();
    longint first;
    longint last;
    int count;
    int skip;
    real mean;
    longint gap_min;
    longint gap_max;
    int streams;
    longint stream_worst;
    for (int p = 0; p < PORTS; p++)
      if (credits[p] != 4)
        fail($sformatf("port %0d ends with %0d credits, expected 4 (%0d pulses, %0d flits sent)", p, credits[p], credit_pulses[p], flits_sent[p]));
    if (write_open)
      fail("a write burst is still open");
    for (int r = 0; r < rows; r++)
      for (int k = 0; k < instances_of[r]; k++)
        if (!optional_of[r] && match[r][k] == '0)
          fail($sformatf("row %08h instance %0d matches no alternative", row_words[r][31:0], k));

    if (config_words[C_FIGURES][0]) begin
      skip = int'(config_words[C_ROW_SKIP]);
      count = retire_time.size() - skip - 4;
      if (count < 8) begin
        fail("too few retirements to measure row_cycles");
      end else begin
        first = retire_time[skip];
        last = retire_time[skip + count - 1];
        mean = real'(last - first) / real'(count - 1);
        gap_min = last - first;
        gap_max = 0;
        for (int i = skip + 1; i < skip + count; i++) begin
          if (retire_time[i] - retire_time[i - 1] < gap_min)
            gap_min = retire_time[i] - retire_time[i - 1];
          if (retire_time[i] - retire_time[i - 1] > gap_max)
            gap_max = retire_time[i] - retire_time[i - 1];
        end
        $display("bench: retirements %0d to %0d, gaps between %0d and %0d cycles", skip, skip + count - 1, gap_min, gap_max);
        $display("FIGURE row_cycles %0.2f", mean);
        if (mean > real'(config_words[C_ROW_LIMIT]))
          fail($sformatf("row_cycles %0.2f above %0d", mean, config_words[C_ROW_LIMIT]));
      end
    end
    if (config_words[C_FIGURES][1])
      $display("FIGURE state_to_write %0d", state_to_write_min);

    // each port's stream, from its first flit driven to the credit of its last flit
    if (config_words[C_FIGURES][2]) begin
      stream_worst = 0;
      streams = 0;
      for (int p = 0; p < PORTS; p++)
        if (stream_total[p] != 0) begin
          streams++;
          if (stream_first[p] < 0 || stream_done[p] < 0) begin
            fail($sformatf("port %0d stream not measured", p));
            continue;
          end
          $display("bench: port %0d streamed %0d flits, credits back for all of them %0d cycles after its first flit",
                   p, stream_total[p], stream_done[p] - stream_first[p]);
          if (stream_done[p] - stream_first[p] > stream_worst)
            stream_worst = stream_done[p] - stream_first[p];
        end
      if (streams == 0)
        fail("no stream to measure link_stream_cycles");
      $display("FIGURE link_stream_cycles %0d", stream_worst);
      if (stream_worst > longint'(config_words[C_STREAM_LIMIT]))
        fail($sformatf("link_stream_cycles %0d above %0d", stream_worst, config_words[C_STREAM_LIMIT]));
    end
    for (int m = 0; m < 4; m++)
      if (measure_row[m] >= 0) begin
        longint value;
        longint limit;
        string name;
        value = measure_done[m] - measure_first[m];
        case (config_words[C_MEASURE_NAME + m])
          1: name = "aligned2_cycles";
          2: name = "aligned_cycles";
          3: name = "stream_idle_cycles";
          5: name = "local_beside_open_cycles";
          6: name = "local_beside_new_cycles";
          default: name = "drain_stream_cycles";
        endcase
        if (measure_done[m] < 0 || measure_first[m] < 0) begin
          fail($sformatf("%s not measured", name));
          continue;
        end
        $display("FIGURE %s %0d", name, value);
        limit = longint'(config_words[C_MEASURE_LIMIT + m]);
        if (config_words[C_MEASURE_RELATIVE][m])
          limit += measure_done[0] - measure_first[0];
        if (limit > 0 && value > limit)
          fail($sformatf("%s %0d above %0d", name, value, limit));
      end
    $display("bench: %0d cycles, %0d rows retired", cycle, retire_time.size());
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish(0);
  endtask

  // ring partner

  longint ring_cycle = 0;
  int ring_next = 0;
  longint ring_last_action = 0;
  longint ring_condition_since = -1;
  longint ring_low_since = -1;
  longint ring_release_at = -1;
  longint ring_high_edges = 0;
  longint expect_due [$];
  logic [47:0] expect_frame [$];
  logic [47:0] expect_mask [$];
  logic [7:0] expect_flags [$];

  always @(posedge ring_clk) begin
    logic [255:0] entry;
    bit ready;
    ring_cycle++;

    // outputs in and out of reset
    if (!ring_rst_n) begin
      ring_high_edges = 0;
      if (ring_low_since < 0)
        ring_low_since = ring_cycle;
      if (ring_cycle - ring_low_since >= 3 && ring_out_valid)
        fail("ring_out_valid high in ring reset");
    end else begin
      ring_low_since = -1;
      ring_high_edges++;
      if (ring_high_edges <= 3 && ring_out_valid)
        fail("ring_out_valid high while the ring domain leaves reset");
    end
    if (expect_due.size() > 0 && expect_due[0] == ring_cycle) begin
      if (expect_flags[0][2]) begin
        if (ring_out_valid)
          fail($sformatf("ring frame %012h forwarded, expected it dropped in reset", ring_out_data));
      end else if (!expect_flags[0][3]) begin
        if (!ring_out_valid)
          fail($sformatf("ring frame missing, expected %012h", expect_frame[0]));
        else if ((ring_out_data & expect_mask[0]) != (expect_frame[0] & expect_mask[0]))
          fail($sformatf("ring frame %012h, expected %012h", ring_out_data, expect_frame[0]));
      end
      void'(expect_due.pop_front());
      void'(expect_frame.pop_front());
      void'(expect_mask.pop_front());
      void'(expect_flags.pop_front());
      ring_seen++;
    end else if (ring_out_valid && ring_rst_n) begin
      fail($sformatf("unexpected ring frame %012h", ring_out_data));
    end

    // boot and timed reset release
    if (ring_cycle == BOOT_RING_CYCLES) begin
      ring_rst_n <= 1'b1;
      ring_last_action = ring_cycle;
    end
    if (ring_release_at >= 0 && ring_cycle == ring_release_at) begin
      ring_rst_n <= 1'b1;
      ring_release_at = -1;
    end

    ring_in_valid <= 1'b0;
    if (ring_cycle > BOOT_RING_CYCLES && ring_next < int'(config_words[C_RING_ENTRIES])) begin
      entry = ring_words[ring_next];
      ready = ring_cycle >= longint'(entry[207:192]) && completed_total >= int'(entry[191:176]);
      if (entry[152] && !(quiet && rst_n))
        ready = 1'b0;
      if (entry[153] && !core_reset_ended)
        ready = 1'b0;
      if (entry[156] && !(reset_fired && !rst_n))
        ready = 1'b0;
      if (!ready) begin
        ring_condition_since = -1;
      end else begin
        if (ring_condition_since < 0)
          ring_condition_since = ring_cycle;
        if (ring_cycle - ring_last_action >= longint'(entry[175:160])) begin
          if (entry[151:144] == 8'd1) begin
            ring_rst_n <= 1'b0;
            ring_release_at = ring_cycle + longint'(entry[15:0]);
          end else begin
            ring_in_valid <= 1'b1;
            ring_in_data <= entry[47:0];
            expect_due.push_back(ring_cycle + RING_LATENCY);
            expect_frame.push_back(entry[95:48]);
            expect_mask.push_back(entry[143:96]);
            expect_flags.push_back(entry[159:152]);
          end
          ring_last_action = ring_cycle;
          ring_condition_since = -1;
          ring_next++;
        end
      end
    end
    ring_finished = ring_next >= int'(config_words[C_RING_ENTRIES]) && expect_due.size() == 0
                    && ring_release_at < 0;
  end

endmodule
