module egu_engine_queue #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 3,
  parameter int COUNT = $clog2(DEPTH + 2)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [COUNT-1:0] count
);

  localparam int INDEX = $clog2(DEPTH);

  // the head sits in a register of its own, so the consumer sees no wide select
  logic [DEPTH*WIDTH-1:0] entries;
  logic [DEPTH-1:0]       read;
  logic [INDEX-1:0]       tail;
  logic [COUNT-1:0]       stored;
  logic                   load;
  logic [WIDTH-1:0]       next;
  logic                   head_clk;

  assign load = stored != 0 && (!head_valid || pop);
  assign count = stored + COUNT'(head_valid);

  egu_engine_regfile #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH),
    .INDEX (INDEX)
  ) u_entries (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (push),
    .write_index (tail),
    .write_data  (push_data),
    .entries     (entries)
  );

  // one-hot read pointer, so the select needs no decoder
  always_comb begin
    next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next = next | (entries[i*WIDTH +: WIDTH] & {WIDTH{read[i]}});
    end
  end

  egu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      read <= DEPTH'(1);
      tail <= '0;
      stored <= '0;
    end else begin
      if (load) begin
        head_valid <= 1'b1;
        read <= {read[DEPTH-2:0], read[DEPTH-1]};
      end else if (pop) begin
        head_valid <= 1'b0;
      end
      if (push) begin
        tail <= tail == INDEX'(DEPTH - 1) ? '0 : tail + 1'b1;
      end
      stored <= stored + COUNT'(push) - COUNT'(load);
    end
  end

endmodule
