module egu_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        out_valid,
  output logic [47:0] out_data,
  output logic        register_write,
  output logic [5:0]  register_address,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data
);

  logic [3:0]  hop;
  logic        write;
  logic        done;
  logic        execute;
  logic [47:0] forwarded;

  assign hop = in_data[47:44];
  assign write = in_data[43];
  assign done = in_data[42];
  assign execute = in_valid && !done && hop == 4'd0;

  assign register_write = execute && write;
  assign register_address = in_data[41:36];
  assign register_write_data = in_data[31:0];

  always_comb begin
    forwarded = in_data;
    if (!done) begin
      if (hop == 4'd0) begin
        forwarded[42] = 1'b1;
        if (!write) begin
          forwarded[31:0] = register_read_data;
        end
      end else begin
        forwarded[47:44] = hop - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= forwarded;
  end

endmodule
