module egu_scalar (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sums_ready,
  output logic [1:0]  sums_pair,
  input  logic [63:0] sums_data,
  output logic        sums_release,

  output logic [3:0]  slot,
  input  logic [1:0]  dims,
  input  logic        acc_valid,
  input  logic [31:0] acc,
  output logic        acc_write,
  output logic [31:0] acc_value,
  input  logic        acc_write_ready,

  input  logic [31:0] lr,
  input  logic [31:0] eps,
  output logic        config_release,

  output logic        factor_valid,
  output logic [31:0] factor,
  input  logic        factor_pop
);

  localparam int ADD_LATENCY = 3;

  // result destinations
  localparam logic [2:0] TO_Q0 = 3'd0;
  localparam logic [2:0] TO_Q2 = 3'd2;
  localparam logic [2:0] TO_ACC = 3'd4;
  localparam logic [2:0] TO_DEN = 3'd5;

  // row statistic and accumulator steps
  localparam logic [3:0] A_IDLE = 4'd0;
  localparam logic [3:0] A_PAIR = 4'd1;
  localparam logic [3:0] A_LOW = 4'd2;
  localparam logic [3:0] A_HIGH = 4'd3;
  localparam logic [3:0] A_SUM = 4'd4;
  localparam logic [3:0] A_SCALE = 4'd5;
  localparam logic [3:0] A_ACC = 4'd6;
  localparam logic [3:0] A_ROOT = 4'd7;
  localparam logic [3:0] A_WAIT = 4'd8;
  localparam logic [3:0] A_HAND = 4'd9;
  localparam logic [3:0] A_GIVE = 4'd10;

  // denominator and division steps
  localparam logic [1:0] B_IDLE = 2'd0;
  localparam logic [1:0] B_ADD = 2'd1;
  localparam logic [1:0] B_DIV = 2'd2;
  localparam logic [1:0] B_WAIT = 2'd3;

  // slot reads are registered, the values are needed many cycles after the slot changes
  logic [1:0]  dims_q;
  logic        acc_valid_q;
  logic [31:0] acc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid_q <= 1'b0;
    end else begin
      acc_valid_q <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    dims_q <= dims;
    acc_q <= acc;
  end

  logic [3:0]  state_a;
  logic [1:0]  state_b;
  logic [1:0]  pair;
  logic [31:0] partial [4];
  logic [3:0]  partial_valid;
  logic [31:0] scaled;
  logic        acc_done;
  logic        den_valid;
  logic [31:0] den;
  logic [31:0] root_hand;

  // shared adder with registered operands
  logic        issue_a;
  logic        issue_b;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [2:0]  add_to;
  logic [31:0] sum;
  logic [ADD_LATENCY:0] tag_valid;
  logic [2:0]  tag_to [ADD_LATENCY+1];

  always_comb begin
    issue_a = 1'b0;
    operand_a = sums_data[31:0];
    operand_b = sums_data[63:32];
    add_to = {1'b0, pair};
    case (state_a)
      A_PAIR: begin
        issue_a = 1'b1;
      end
      A_LOW: begin
        issue_a = partial_valid[1:0] == 2'b11;
        operand_a = partial[0];
        operand_b = partial[1];
        add_to = TO_Q0;
      end
      A_HIGH: begin
        issue_a = partial_valid[3:2] == 2'b11;
        operand_a = partial[2];
        operand_b = partial[3];
        add_to = TO_Q2;
      end
      A_SUM: begin
        issue_a = partial_valid[0] && partial_valid[2];
        operand_a = partial[0];
        operand_b = partial[2];
        add_to = TO_Q0;
      end
      A_ACC: begin
        issue_a = acc_valid_q;
        operand_a = acc_q;
        operand_b = scaled;
        add_to = TO_ACC;
      end
      default: begin
        issue_a = 1'b0;
      end
    endcase
    issue_b = state_b == B_ADD && !issue_a;
    if (issue_b) begin
      operand_a = eps;
      operand_b = root_hand;
      add_to = TO_DEN;
    end
  end

  assign sums_pair = pair;
  assign sums_release = state_a == A_PAIR && pair == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[ADD_LATENCY-1:0], issue_a || issue_b};
    end
  end

  always_ff @(posedge clk) begin
    add_a <= operand_a;
    add_b <= operand_b;
    tag_to[0] <= add_to;
    for (int stage = 1; stage <= ADD_LATENCY; stage++) begin
      tag_to[stage] <= tag_to[stage-1];
    end
  end

  egu_fp_add u_add (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (add_a),
    .b     (add_b),
    .sum   (sum)
  );

  // the exact scaling by 2^-log2(D) flushes results below 2^-126 to +0
  logic [7:0] exponent;
  logic [7:0] shift;
  logic [31:0] scale_result;

  assign exponent = partial[0][30:23];
  assign shift = 8'd4 + {6'd0, dims_q};

  always_comb begin
    if (exponent == 8'hFF || exponent == 8'd0) begin
      scale_result = partial[0];
    end else if (exponent <= shift) begin
      scale_result = 32'd0;
    end else begin
      scale_result = {partial[0][31], exponent - shift, partial[0][22:0]};
    end
  end

  // square root and division
  logic        root_start;
  logic        root_busy;
  logic        root_done;
  logic [31:0] root;
  logic        divide_start;
  logic        divide_busy;
  logic        divide_done;
  logic [31:0] quotient;

  logic        result_space;
  logic [1:0]  result_count;

  assign root_start = state_a == A_ROOT && acc_write_ready;
  assign divide_start = state_b == B_DIV && den_valid && result_space;
  assign acc_write = state_a == A_ROOT;
  assign acc_value = scaled;

  egu_fp_sqrt u_sqrt (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (root_start),
    .operand (scaled),
    .busy    (root_busy),
    .done    (root_done),
    .result  (root)
  );

  egu_fp_div u_div (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (lr),
    .divisor  (den),
    .busy     (divide_busy),
    .done     (divide_done),
    .result   (quotient)
  );

  logic unused_busy;
  assign unused_busy = root_busy ^ divide_busy;

  // step sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_a <= A_IDLE;
      state_b <= B_IDLE;
      pair <= '0;
      slot <= '0;
      partial_valid <= '0;
      acc_done <= 1'b0;
      den_valid <= 1'b0;
    end else begin
      // adder results
      if (tag_valid[ADD_LATENCY]) begin
        case (tag_to[ADD_LATENCY])
          TO_ACC: begin
            acc_done <= 1'b1;
          end
          TO_DEN: begin
            den_valid <= 1'b1;
          end
          default: begin
            partial_valid[tag_to[ADD_LATENCY][1:0]] <= 1'b1;
          end
        endcase
      end

      case (state_a)
        A_IDLE: begin
          if (sums_ready) begin
            state_a <= A_PAIR;
            pair <= '0;
          end
        end
        A_PAIR: begin
          pair <= pair + 2'd1;
          if (pair == 2'd3) begin
            state_a <= A_LOW;
          end
        end
        A_LOW: begin
          if (issue_a) begin
            partial_valid[1:0] <= 2'b00;
            state_a <= A_HIGH;
          end
        end
        A_HIGH: begin
          if (issue_a) begin
            partial_valid[3:2] <= 2'b00;
            state_a <= A_SUM;
          end
        end
        A_SUM: begin
          if (issue_a) begin
            partial_valid[2] <= 1'b0;
            partial_valid[0] <= 1'b0;
            state_a <= A_SCALE;
          end
        end
        A_SCALE: begin
          if (partial_valid[0]) begin
            partial_valid[0] <= 1'b0;
            state_a <= A_ACC;
          end
        end
        A_ACC: begin
          if (issue_a) begin
            state_a <= A_WAIT;
          end
        end
        A_WAIT: begin
          if (acc_done) begin
            acc_done <= 1'b0;
            state_a <= A_ROOT;
          end
        end
        A_ROOT: begin
          if (acc_write_ready) begin
            state_a <= A_HAND;
          end
        end
        A_HAND: begin
          if (root_done) begin
            state_a <= A_GIVE;
          end
        end
        // the root stays at the unit's output until its next start
        A_GIVE: begin
          if (state_b == B_IDLE) begin
            state_a <= A_IDLE;
            slot <= slot + 4'd1;
          end
        end
        default: begin
          state_a <= A_IDLE;
        end
      endcase

      case (state_b)
        B_IDLE: begin
          if (state_a == A_GIVE) begin
            state_b <= B_ADD;
          end
        end
        B_ADD: begin
          if (issue_b) begin
            state_b <= B_DIV;
          end
        end
        B_DIV: begin
          if (divide_start) begin
            den_valid <= 1'b0;
            state_b <= B_WAIT;
          end
        end
        B_WAIT: begin
          if (divide_done) begin
            state_b <= B_IDLE;
          end
        end
        default: begin
          state_b <= B_IDLE;
        end
      endcase
    end
  end

  // values of the step sequence, qualified by its state and valid bits
  always_ff @(posedge clk) begin
    if (tag_valid[ADD_LATENCY]) begin
      case (tag_to[ADD_LATENCY])
        TO_ACC: begin
          scaled <= sum;
        end
        TO_DEN: begin
          den <= sum;
        end
        default: begin
          partial[tag_to[ADD_LATENCY][1:0]] <= sum;
        end
      endcase
    end
    if (state_a == A_SCALE && partial_valid[0]) begin
      scaled <= scale_result;
    end
    if (state_a == A_GIVE && state_b == B_IDLE) begin
      root_hand <= root;
    end
  end

  assign config_release = state_b == B_WAIT && divide_done;

  // step factors waiting for their rows
  logic [31:0] result_entry [2];
  logic        result_head;
  logic        result_tail;

  assign result_space = result_count != 2'd2;
  assign factor_valid = result_count != 0;
  assign factor = result_entry[result_head];

  always_ff @(posedge clk) begin
    if (config_release) begin
      result_entry[result_tail] <= quotient;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_head <= 1'b0;
      result_tail <= 1'b0;
      result_count <= '0;
    end else begin
      if (config_release) begin
        result_tail <= !result_tail;
      end
      if (factor_pop) begin
        result_head <= !result_head;
      end
      result_count <= result_count + 2'(config_release) - 2'(factor_pop);
    end
  end

endmodule
