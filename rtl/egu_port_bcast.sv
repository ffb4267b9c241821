module egu_port_bcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [175:0] in_flit,
  output logic         pin_valid,
  output logic [175:0] pin_flit,
  input  logic         pin_credit,
  output logic         sent
);

  logic         stage_valid;
  logic [166:0] stage_flit;
  logic [166:0] pin_fields;
  logic         go;

  // the reserved bit and the count field of a broadcast flit are constants, so they are not
  // carried from the engine and leave the pins as constants
  egu_skid #(
    .WIDTH (167)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_flit[174:168], in_flit[159:0]}),
    .out_valid (stage_valid),
    .out_ready (go),
    .out_data  (stage_flit)
  );

  // credits
  logic       credit_returned;
  logic [3:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credits <= '0;
    end else begin
      credit_returned <= pin_credit;
      credits <= credits + {3'b000, credit_returned} - {3'b000, go};
    end
  end

  assign go = stage_valid && (credits != 4'd0 || credit_returned);

  // pin register
  logic pin_clk;

  egu_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (go),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_fields <= stage_flit;
  end

  assign pin_flit = {1'b0, pin_fields[166:160], 8'd1, pin_fields[159:0]};

  // last beat of the row on the pins
  logic [3:0] last_beat;

  always_comb begin
    case (pin_flit[173:172])
      2'd0: last_beat = 4'd3;
      2'd1: last_beat = 4'd7;
      default: last_beat = 4'd15;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      sent <= 1'b0;
    end else begin
      pin_valid <= go;
      sent <= pin_valid && pin_flit[171:168] == last_beat;
    end
  end

endmodule
