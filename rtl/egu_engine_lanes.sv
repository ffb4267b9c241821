module egu_engine_lanes #(
  parameter int LANES = 2,
  parameter int OUT_DEPTH = 4,
  parameter int LEAD = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arrive_valid,
  input  logic [127:0] arrive_data,
  input  logic         arrive_odd,
  input  logic         arrive_last,
  output logic         arrive_pop,

  input  logic         grad_valid,
  input  logic [127:0] grad_data,
  input  logic         grad_last,
  output logic         grad_pop,

  input  logic         weight_valid,
  input  logic [127:0] weight_data,
  output logic         weight_pop,

  input  logic         factor_valid,
  input  logic [31:0]  factor,
  output logic         factor_pop,

  output logic         sums_ready,
  input  logic [1:0]   sums_pair,
  output logic [63:0]  sums_data,
  input  logic         sums_release,

  output logic         result_valid,
  output logic [127:0] result_data,
  output logic         result_last,
  input  logic         result_free
);

  localparam int GROUPS = (4 + LANES - 1) / LANES;
  localparam int LATENCY = 4;

  logic [1:0]  square_group;
  logic [1:0]  step_group;
  logic [7:0]  pending;
  logic        hold;
  logic        last_step;
  logic [3:0]  reserved;
  logic [31:0] sums [8];
  logic [7:0]  sum_written;

  // partial sums that a square group touches
  logic [7:0] square_need;

  always_comb begin
    square_need = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (int'(square_group) * LANES + lane < 4) begin
        square_need[{arrive_odd, 2'(int'(square_group) * LANES + lane)}] = 1'b1;
      end
    end
  end

  // squares go first until LEAD rows are squared ahead of the steps, then the two alternate;
  // the lead hides the scalar unit's latency, and alternating keeps the updates of one
  // partial sum 8 cycles apart, beyond the multiply-add loop
  logic       square_ok;
  logic       step_ok;
  logic       issue_square;
  logic       issue_step;
  logic       square_end;
  logic       step_end;
  logic [4:0] ahead;
  logic       square_first;

  assign square_ok = arrive_valid && !hold && (pending & square_need) == '0;
  assign step_ok = factor_valid && grad_valid && weight_valid && (step_group != 0 || reserved < 4'(OUT_DEPTH));
  assign square_first = ahead < 5'(LEAD) || last_step;
  assign issue_square = square_ok && (!step_ok || square_first);
  assign issue_step = step_ok && (!square_ok || !square_first);
  assign square_end = square_group == 2'(GROUPS - 1);
  assign step_end = step_group == 2'(GROUPS - 1);

  assign arrive_pop = issue_square && square_end;
  assign grad_pop = issue_step && step_end;
  assign weight_pop = issue_step && step_end;
  assign factor_pop = issue_step && step_end && grad_last;

  assign sums_ready = hold && pending == '0;
  // every row has at least 16 values, so all eight sums are written before they are read
  assign sums_data = {sums[{sums_pair, 1'b1}], sums[{sums_pair, 1'b0}]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_group <= '0;
      step_group <= '0;
      hold <= 1'b0;
      last_step <= 1'b0;
      reserved <= '0;
      ahead <= '0;
    end else begin
      if (issue_square) begin
        square_group <= square_end ? 2'd0 : square_group + 2'd1;
        last_step <= 1'b0;
      end
      if (issue_square && square_end && arrive_last) begin
        hold <= 1'b1;
      end
      if (sums_release) begin
        hold <= 1'b0;
      end
      if (issue_step) begin
        step_group <= step_end ? 2'd0 : step_group + 2'd1;
        last_step <= 1'b1;
      end
      reserved <= reserved + 4'(issue_step && step_group == 0) - 4'(result_free);
      ahead <= ahead + 5'(issue_square && square_end && arrive_last) - 5'(factor_pop);
    end
  end

  // operand registers and fused multiply-add lanes
  logic        operand_valid [LANES];
  logic        operand_step [LANES];
  logic [1:0]  operand_index [LANES];
  logic [2:0]  operand_sum [LANES];
  logic        operand_beat_end [LANES];
  logic        operand_row_end [LANES];
  logic [31:0] operand_a [LANES];
  logic [31:0] operand_b [LANES];
  logic [31:0] operand_c [LANES];
  logic [31:0] product [LANES];

  logic [LATENCY-1:0] tag_valid [LANES];
  logic [LATENCY-1:0] tag_step [LANES];
  logic [1:0]         tag_index [LANES][LATENCY];
  logic [2:0]         tag_sum [LANES][LATENCY];
  logic [LATENCY-1:0] tag_beat_end [LANES];
  logic [LATENCY-1:0] tag_row_end [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]  square_index;
    logic [1:0]  step_index;
    logic        square_active;
    logic        step_active;
    logic [31:0] square_value;
    logic [31:0] step_value;
    logic [31:0] weight_value;
    logic [2:0]  sum_index;

    assign square_active = int'(square_group) * LANES + lane < 4;
    assign step_active = int'(step_group) * LANES + lane < 4;
    assign square_index = 2'(int'(square_group) * LANES + lane);
    assign step_index = 2'(int'(step_group) * LANES + lane);
    assign square_value = arrive_data[square_index*32 +: 32];
    assign step_value = grad_data[step_index*32 +: 32];
    assign weight_value = weight_data[step_index*32 +: 32];
    assign sum_index = {arrive_odd, square_index};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        operand_valid[lane] <= 1'b0;
      end else begin
        operand_valid[lane] <= (issue_square && square_active) || (issue_step && step_active);
      end
    end

    always_ff @(posedge clk) begin
      operand_step[lane] <= issue_step;
      operand_index[lane] <= step_index;
      operand_sum[lane] <= sum_index;
      operand_beat_end[lane] <= step_end;
      operand_row_end[lane] <= step_end && grad_last;
      // the step factor enters with its sign inverted
      if (issue_step) begin
        operand_a[lane] <= {~factor[31], factor[30:0]};
        operand_b[lane] <= step_value;
        operand_c[lane] <= weight_value;
      end else begin
        operand_a[lane] <= square_value;
        operand_b[lane] <= square_value;
        // a partial sum not yet written in this row reads as +0
        operand_c[lane] <= sums[sum_index] & {32{sum_written[sum_index]}};
      end
    end

    egu_fp_fma u_fma (
      .clk    (clk),
      .rst_n  (rst_n),
      .a      (operand_a[lane]),
      .b      (operand_b[lane]),
      .c      (operand_c[lane]),
      .result (product[lane])
    );

    // tags travel beside the lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_valid[lane] <= '0;
      end else begin
        tag_valid[lane] <= {tag_valid[lane][LATENCY-2:0], operand_valid[lane]};
      end
    end

    always_ff @(posedge clk) begin
      tag_step[lane] <= {tag_step[lane][LATENCY-2:0], operand_step[lane]};
      tag_beat_end[lane] <= {tag_beat_end[lane][LATENCY-2:0], operand_beat_end[lane]};
      tag_row_end[lane] <= {tag_row_end[lane][LATENCY-2:0], operand_row_end[lane]};
      tag_index[lane][0] <= operand_index[lane];
      tag_sum[lane][0] <= operand_sum[lane];
      for (int stage = 1; stage < LATENCY; stage++) begin
        tag_index[lane][stage] <= tag_index[lane][stage-1];
        tag_sum[lane][stage] <= tag_sum[lane][stage-1];
      end
    end
  end

  // partial sums and their scoreboard
  logic [7:0] sum_set;
  logic [7:0] sum_clear;

  always_comb begin
    sum_set = '0;
    sum_clear = '0;
    if (issue_square) begin
      sum_set = square_need;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (tag_valid[lane][LATENCY-1] && !tag_step[lane][LATENCY-1]) begin
        sum_clear[tag_sum[lane][LATENCY-1]] = 1'b1;
      end
    end
  end

  // each row starts from +0: a sum counts as written only from its first square of the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      sum_written <= '0;
    end else begin
      pending <= (pending & ~sum_clear) | sum_set;
      sum_written <= sum_written | sum_clear;
      if (sums_release) begin
        sum_written <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (tag_valid[lane][LATENCY-1] && !tag_step[lane][LATENCY-1]) begin
        sums[tag_sum[lane][LATENCY-1]] <= product[lane];
      end
    end
  end

  // assemble updated beats
  logic [31:0]  assembly [4];
  logic [127:0] merged;
  logic         beat_done;
  logic         row_done;

  // constant part-select bases only: a variable-base write reaches the Yosys netlist as a select
  // with a negative base, which Verilator misreads
  always_comb begin
    merged = {assembly[3], assembly[2], assembly[1], assembly[0]};
    beat_done = 1'b0;
    row_done = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (tag_valid[lane][LATENCY-1] && tag_step[lane][LATENCY-1]) begin
        for (int i = 0; i < 4; i++) begin
          if (tag_index[lane][LATENCY-1] == 2'(i)) begin
            merged[i*32 +: 32] = product[lane];
          end
        end
        if (tag_beat_end[lane][LATENCY-1]) begin
          beat_done = 1'b1;
        end
        if (tag_row_end[lane][LATENCY-1]) begin
          row_done = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= beat_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      assembly[i] <= merged[i*32 +: 32];
    end
    result_last <= row_done;
    result_data <= merged;
  end

endmodule
