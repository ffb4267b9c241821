module fp_tb;

  // unit: 0 add, 1 fused multiply-add, 2 square root, 3 division
  parameter int UNIT = 0;

  localparam int WORDS = (UNIT == 1) ? 4 : (UNIT == 2) ? 2 : 3;
  localparam int LATENCY = (UNIT == 1) ? 4 : 3;
  localparam int MAX_VECTORS = 100000;
  localparam int MAX_CYCLES = 28;

  logic        clk;
  logic        rst_n = 1'b0;
  logic [31:0] op_a = 32'd0;
  logic [31:0] op_b = 32'd0;
  logic [31:0] op_c = 32'd0;
  logic        start = 1'b0;
  logic        busy;
  logic        done;
  logic [31:0] result;

  logic [31:0] memory [0:WORDS * MAX_VECTORS];
  string       path;
  int          vectors;
  int          passed = 0;
  int          failed = 0;
  int          slowest = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // unit under test

  if (UNIT == 0) begin : g_add
    egu_fp_add u_dut (.clk(clk), .rst_n(rst_n), .a(op_a), .b(op_b), .sum(result));
    assign busy = 1'b0;
    assign done = 1'b0;
  end else if (UNIT == 1) begin : g_fma
    egu_fp_fma u_dut (.clk(clk), .rst_n(rst_n), .a(op_a), .b(op_b), .c(op_c), .result(result));
    assign busy = 1'b0;
    assign done = 1'b0;
  end else if (UNIT == 2) begin : g_sqrt
    egu_fp_sqrt u_dut (.clk(clk), .rst_n(rst_n), .start(start), .operand(op_a), .busy(busy), .done(done), .result(result));
  end else begin : g_div
    egu_fp_div u_dut (.clk(clk), .rst_n(rst_n), .start(start), .dividend(op_a), .divisor(op_b), .busy(busy), .done(done), .result(result));
  end

  // vector access

  function automatic logic [31:0] operand(int index, int column);
    return memory[1 + index * WORDS + column];
  endfunction

  function automatic logic [31:0] expected(int index);
    return memory[1 + index * WORDS + WORDS - 1];
  endfunction

  task automatic drive(int index);
    op_a = operand(index, 0);
    op_b = (WORDS > 2) ? operand(index, 1) : $urandom;
    op_c = (WORDS > 3) ? operand(index, 2) : $urandom;
  endtask

  task automatic scramble();
    op_a = $urandom;
    op_b = $urandom;
    op_c = $urandom;
  endtask

  // a vector fails once, on its first error
  task automatic report(int index, string message);
    failed++;
    if (failed <= 20) begin
      $display("vector %0d: a %08x b %08x c %08x expected %08x: %0s", index, operand(index, 0),
               (WORDS > 2) ? operand(index, 1) : 32'd0, (WORDS > 3) ? operand(index, 2) : 32'd0,
               expected(index), message);
    end
  endtask

  // pipelined units: one operation a cycle

  task automatic run_pipelined();
    for (int cycle = 0; cycle < vectors + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        if (result === expected(cycle - LATENCY)) begin
          passed++;
        end else begin
          report(cycle - LATENCY, $sformatf("got %08x", result));
        end
      end
      if (cycle < vectors) begin
        drive(cycle);
      end else begin
        scramble();
      end
    end
  endtask

  // iterative units: start, wait for done, check the held result

  task automatic run_iterative();
    int          cycles;
    int          gap;
    string       problem;
    logic [31:0] value;
    for (int index = 0; index < vectors; index++) begin
      problem = "";
      drive(index);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      scramble();
      cycles = 1;
      while (!done && cycles <= MAX_CYCLES) begin
        if (!busy && problem == "") begin
          problem = $sformatf("busy low before done, cycle %0d", cycles);
        end
        @(negedge clk);
        cycles++;
      end
      if (!done) begin
        report(index, $sformatf("no done within %0d cycles", MAX_CYCLES));
        continue;
      end
      if (cycles > slowest) begin
        slowest = cycles;
      end
      value = result;
      if (value !== expected(index) && problem == "") begin
        problem = $sformatf("got %08x", value);
      end
      gap = $urandom_range(0, 2);
      for (int wait_cycle = 0; wait_cycle < gap; wait_cycle++) begin
        @(negedge clk);
        if (done && problem == "") begin
          problem = "done longer than one cycle";
        end
        if (busy && problem == "") begin
          problem = "busy after done";
        end
        if (result !== value && problem == "") begin
          problem = "result not held after done";
        end
      end
      if (problem == "") begin
        passed++;
      end else begin
        report(index, problem);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("error: no +vectors=<file>");
      $fatal(1);
    end
    $readmemh(path, memory);
    vectors = memory[0];
    if (vectors <= 0 || vectors > MAX_VECTORS) begin
      $display("error: bad vector count %0d in %0s", vectors, path);
      $fatal(1);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    if (UNIT < 2) begin
      run_pipelined();
    end else begin
      run_iterative();
      $display("longest start to done: %0d cycles", slowest);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
