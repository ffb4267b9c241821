module egu_engine_park #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         row_parked,

  output logic [3:0]   read_slot,
  input  logic [1:0]   read_dims,

  output logic         grad_valid,
  output logic [127:0] grad_data,
  output logic         grad_last,
  input  logic         grad_pop
);

  logic [4:0]   rows;
  logic [3:0]   read_beat;
  logic         read_last;
  logic         read;
  logic         read_q;
  logic         read_last_q;
  logic [2:0]   count;
  logic [7:0]   address;
  logic [127:0] read_data;

  // the dimensions lag the slot by two cycles, which is harmless because no row ends within two beats
  logic [1:0] read_dims_q;

  always_ff @(posedge clk) begin
    read_dims_q <= read_dims;
  end

  // reads take the cycles that the drain leaves free
  assign read_last = read_beat == 4'((4 << read_dims_q) - 1);
  assign read = !write && rows != 0 && (count + {2'b0, read_q}) < 3'(DEPTH);
  assign address = write ? write_address : {read_slot, read_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows <= '0;
      read_slot <= '0;
      read_beat <= '0;
      read_q <= 1'b0;
      read_last_q <= 1'b0;
    end else begin
      rows <= rows + 5'(row_parked) - 5'(read && read_last);
      read_q <= read;
      read_last_q <= read_last;
      if (read) begin
        read_beat <= read_last ? 4'd0 : read_beat + 4'd1;
        if (read_last) begin
          read_slot <= read_slot + 4'd1;
        end
      end
    end
  end

  // values 0 and 1
  egu_sram_1p256x64 u_low (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (write || read),
    .write_enable (write),
    .address      (address),
    .write_data   (write_data[63:0]),
    .read_data    (read_data[63:0])
  );

  // values 2 and 3
  egu_sram_1p256x64 u_high (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (write || read),
    .write_enable (write),
    .address      (address),
    .write_data   (write_data[127:64]),
    .read_data    (read_data[127:64])
  );

  // parked beats on their way to the steps
  egu_engine_queue #(
    .WIDTH (129),
    .DEPTH (DEPTH - 1)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (read_q),
    .push_data  ({read_last_q, read_data}),
    .pop        (grad_pop),
    .head_valid (grad_valid),
    .head_data  ({grad_last, grad_data}),
    .count      (count)
  );

endmodule
