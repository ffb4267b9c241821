`timescale 1ns / 1ps

module egu_xcheck_tb;

  localparam int CYCLES = 600;
  localparam int SETTLE = 5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [4:0] port_valid = '0;
  logic [175:0] link0_flit = '0;
  wire [4:0] port_credit;
  wire bcast_valid;
  wire [175:0] bcast_flit;
  logic bcast_credit = 1'b0;
  wire mem_req_valid;
  wire [31:0] mem_req_row;
  wire [1:0] mem_req_dims;
  wire mem_req_state;
  logic mem_rsp_valid = 1'b0;
  logic [127:0] mem_rsp_data = '0;
  wire mem_rsp_ready;
  wire mem_wr_valid;
  wire [31:0] mem_wr_row;
  wire [4:0] mem_wr_beat;
  wire [127:0] mem_wr_data;
  wire mem_wr_last;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [4:0] scan_out;

  egu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .link0_valid    (port_valid[0]),
    .link0_flit     (link0_flit),
    .link0_credit   (port_credit[0]),
    .link1_valid    (port_valid[1]),
    .link1_flit     (176'd0),
    .link1_credit   (port_credit[1]),
    .link2_valid    (port_valid[2]),
    .link2_flit     (176'd0),
    .link2_credit   (port_credit[2]),
    .link3_valid    (port_valid[3]),
    .link3_flit     (176'd0),
    .link3_credit   (port_credit[3]),
    .local_valid    (port_valid[4]),
    .local_flit     (176'd0),
    .local_credit   (port_credit[4]),
    .bcast_valid    (bcast_valid),
    .bcast_flit     (bcast_flit),
    .bcast_credit   (bcast_credit),
    .mem_req_valid  (mem_req_valid),
    .mem_req_row    (mem_req_row),
    .mem_req_dims   (mem_req_dims),
    .mem_req_state  (mem_req_state),
    .mem_req_ready  (1'b1),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_data   (mem_rsp_data),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_wr_valid   (mem_wr_valid),
    .mem_wr_row     (mem_wr_row),
    .mem_wr_beat    (mem_wr_beat),
    .mem_wr_data    (mem_wr_data),
    .mem_wr_last    (mem_wr_last),
    .mem_wr_ready   (1'b1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (5'd0),
    .scan_out       (scan_out)
  );

  always #0.5555 clk = ~clk;

  initial begin
    #0.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  integer cycle = 0;
  integer core_high = 0;
  integer ring_high = 0;
  integer core_errors = 0;
  integer ring_errors = 0;
  integer credits = 0;
  integer sent = 0;
  integer responses = 0;
  integer latency [0:63];
  integer queued = 0;
  integer transfers = 0;

  // one 16-dimension row on link0, memory answering 8 cycles after each request
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 20)
      rst_n <= 1'b1;
    if (rst_n)
      core_high <= core_high + 1;
    port_valid[0] <= 1'b0;
    bcast_credit <= core_high >= 16 && core_high < 20;
    if (port_credit[0] === 1'b1)
      credits = credits + 1;
    if (core_high > 40 && credits > 0 && sent < 4) begin
      port_valid[0] <= 1'b1;
      link0_flit <= {2'b00, 2'd0, 4'(sent), 8'd1, 32'h0000_0005, {4{32'h3F80_0000}}};
      credits = credits - 1;
      sent = sent + 1;
    end
    if (mem_req_valid === 1'b1) begin
      latency[queued] = cycle + 8;
      queued = queued + (mem_req_state === 1'b1 ? 1 : 4);
      for (int b = 1; b < 4; b++)
        if (mem_req_state !== 1'b1)
          latency[queued - 4 + b] = cycle + 8 + b;
    end
    if (mem_rsp_valid && mem_rsp_ready === 1'b1)
      responses = responses + 1;
    mem_rsp_valid <= responses < queued && latency[responses] <= cycle;
    mem_rsp_data <= {4{32'h3F00_0000}};
    if (mem_wr_valid === 1'b1)
      transfers = transfers + 1;
  end

  always @(posedge ring_clk) begin
    ring_in_valid <= 1'b0;
    if (ring_rst_n)
      ring_high <= ring_high + 1;
    if (ring_high == 0 && $time > 40.0)
      ring_rst_n <= 1'b1;
    if (ring_high == 4 || ring_high == 12) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= {4'd0, 1'b0, 1'b0, 6'd0, 4'd0, 32'd0};
    end
  end

  // control outputs of the core domain, from 5 cycles after the domain leaves reset; the payload,
  // mem_wr_last included, only while its valid is high
  // each signal is tested alone, because Icarus misjudges $isunknown of a concatenation
  function automatic bit unknown_core();
    bit result;
    result = $isunknown(port_credit) || $isunknown(bcast_valid) || $isunknown(mem_req_valid)
             || $isunknown(mem_rsp_ready) || $isunknown(mem_wr_valid) || $isunknown(scan_out);
    if (mem_req_valid === 1'b1)
      result = result || $isunknown(mem_req_row) || $isunknown(mem_req_dims) || $isunknown(mem_req_state);
    if (mem_wr_valid === 1'b1)
      result = result || $isunknown(mem_wr_row) || $isunknown(mem_wr_beat) || $isunknown(mem_wr_last);
    if (bcast_valid === 1'b1)
      result = result || $isunknown(bcast_flit[175:128]);
    return result;
  endfunction

  always @(posedge clk) begin
    if (core_high >= 3 + SETTLE && unknown_core()) begin
      if (core_errors < 5)
        $display("xcheck: unknown core control output at %0t: credit %b bcast %b req %b rsp_ready %b wr %b last %b scan %b",
                 $time, port_credit, bcast_valid, mem_req_valid, mem_rsp_ready, mem_wr_valid, mem_wr_last, scan_out);
      core_errors = core_errors + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_high >= 3 + SETTLE) begin
      if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data[47:32]))) begin
        if (ring_errors < 5)
          $display("xcheck: unknown ring control output at %0t: valid %b data %h", $time, ring_out_valid, ring_out_data);
        ring_errors = ring_errors + 1;
      end
    end
  end

  initial begin
    #(CYCLES * 1.111);
    if (core_errors == 0 && ring_errors == 0 && core_high > 3 + SETTLE && ring_high > 3 + SETTLE)
      $display("XCHECK PASS: no unknown control output over %0d core and %0d ring cycles out of reset (%0d flits sent, %0d write beats)",
               core_high, ring_high, sent, transfers);
    else
      $display("XCHECK FAIL: %0d core and %0d ring cycles with an unknown control output", core_errors, ring_errors);
    $finish;
  end

endmodule
