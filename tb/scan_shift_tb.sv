`timescale 1ns/1ps

module scan_shift_tb;

  parameter string LEVEL = "egu_bank";

  localparam int CHAINS = LEVEL == "egu" ? 5 : 4;
  localparam int DEPTH = 1 << 17;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // every other input is left open: with scan_en high the flops take SI and the clock gates pass
  if (LEVEL == "egu") begin : g_top
    egu dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .ring_clk   (ring_clk),
      .ring_rst_n (ring_rst_n),
      .scan_en    (scan_en),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end else if (LEVEL == "egu_bank") begin : g_bank
    egu_bank dut (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );
  end else begin : g_engine
    egu_engine dut (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );
  end

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  int length [CHAINS];
  bit pattern [CHAINS][DEPTH];
  logic observed [CHAINS][DEPTH];
  int longest;
  int pattern_length;
  int cycles;
  int failures;
  int mismatches;
  int delay;

  // xorshift32, one seed a chain, so that crossed chains cannot match
  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // first delay at which the output repeats the pattern, either polarity; -1 if none
  function automatic int seen_after(int chain);
    for (int delay = 1; delay + pattern_length <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int mismatches = 0;
        for (int i = 0; i < pattern_length && mismatches == 0; i++) begin
          if (observed[chain][delay + i] !== (pattern[chain][i] ^ polarity[0])) begin
            mismatches++;
          end
        end
        if (mismatches == 0) begin
          return delay;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    bit [31:0] state;
    string name;
    int value;

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      name = $sformatf("length%0d=%%d", k);
      value = 0;
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("scan_shift: FAIL no length for chain %0d", k);
        $finish;
      end
      length[k] = value;
      longest = length[k] > longest ? length[k] : longest;
    end
    pattern_length = longest + 64;
    cycles = longest + pattern_length;
    if (cycles > DEPTH) begin
      $display("scan_shift: FAIL chains of %0d flops exceed the bench's depth", longest);
      $finish;
    end

    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h1234_5679 + 32'h9e37_79b9 * k;
      for (int i = 0; i < pattern_length; i++) begin
        state = next_state(state);
        pattern[k][i] = state[0];
      end
    end

    // drive on the falling edge, sample before driving
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][cycle] = scan_out[k];
        scan_in[k] = cycle < pattern_length ? pattern[k][cycle] : 1'b0;
      end
    end

    // each flop inverts, so an odd chain returns the pattern inverted
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      mismatches = 0;
      for (int i = 0; i < pattern_length; i++) begin
        if (observed[k][length[k] + i] !== (pattern[k][i] ^ length[k][0])) begin
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        $display("scan_shift: chain %0d length %0d PASS", k, length[k]);
      end else begin
        failures++;
        delay = seen_after(k);
        if (delay < 0) begin
          $display("scan_shift: chain %0d length %0d FAIL, %0d of %0d bits wrong, pattern not seen",
                   k, length[k], mismatches, pattern_length);
        end else begin
          $display("scan_shift: chain %0d length %0d FAIL, %0d of %0d bits wrong, pattern seen after %0d cycles",
                   k, length[k], mismatches, pattern_length, delay);
        end
      end
    end
    $display("scan_shift: %0d cycles of %0d chains, %0d failed", cycles, CHAINS, failures);
    $finish;
  end

endmodule
