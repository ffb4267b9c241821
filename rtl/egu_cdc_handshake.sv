module egu_cdc_handshake #(
  parameter int WIDTH = 32,
  parameter bit CLEAR_DESTINATION = 1'b0
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_send,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_start,
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_valid
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held_data;
  logic             capture;

  // source side
  egu_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign source_start = source_rst_n && source_send && !request && !acknowledge_seen;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (source_start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // held word, loaded only at a start and never in reset
  // a source reset can end a request that the destination is about to capture, so the word
  // must not change until the next start
  always_ff @(posedge source_clk) begin
    if (source_start) begin
      held_data <= source_data;
    end
  end

  // destination side
  egu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (destination_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign capture = destination_rst_n && request_seen && !acknowledge;

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
      destination_valid <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
      destination_valid <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // captured word, cleared in reset only where it is read without its valid
  if (CLEAR_DESTINATION) begin : g_clear
    always_ff @(posedge destination_clk) begin
      if (!destination_rst_n) begin
        destination_data <= '0;
      end else if (capture) begin
        destination_data <= held_data;
      end
    end
  end else begin : g_hold
    always_ff @(posedge destination_clk) begin
      if (capture) begin
        destination_data <= held_data;
      end
    end
  end

endmodule
