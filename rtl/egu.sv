module egu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         link0_valid,
  input  logic [175:0] link0_flit,
  output logic         link0_credit,
  input  logic         link1_valid,
  input  logic [175:0] link1_flit,
  output logic         link1_credit,
  input  logic         link2_valid,
  input  logic [175:0] link2_flit,
  output logic         link2_credit,
  input  logic         link3_valid,
  input  logic [175:0] link3_flit,
  output logic         link3_credit,
  input  logic         local_valid,
  input  logic [175:0] local_flit,
  output logic         local_credit,
  output logic         bcast_valid,
  output logic [175:0] bcast_flit,
  input  logic         bcast_credit,
  output logic         mem_req_valid,
  output logic [31:0]  mem_req_row,
  output logic [1:0]   mem_req_dims,
  output logic         mem_req_state,
  input  logic         mem_req_ready,
  input  logic         mem_rsp_valid,
  input  logic [127:0] mem_rsp_data,
  output logic         mem_rsp_ready,
  output logic         mem_wr_valid,
  output logic [31:0]  mem_wr_row,
  output logic [4:0]   mem_wr_beat,
  output logic [127:0] mem_wr_data,
  output logic         mem_wr_last,
  input  logic         mem_wr_ready,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // chain k (0 to 3) passes the partitions' chain k in the order u_bank0, u_bank1, u_engine,
  // u_bank2 and u_bank3 (the specification's "Scan plan"); the top's own flops are stitched after
  // placement between the last partition and scan_out[k], and chain 4 is the ring domain's
  logic [3:0] scan_link0;
  logic [3:0] scan_link1;
  logic [3:0] scan_link2;
  logic [3:0] scan_link3;
  logic [3:0] scan_link4;

  assign scan_out = {1'b0, scan_link4};

  // resets
  logic core_rst_n;
  logic ring_reset_n;
  logic bank0_rst_n;
  logic bank1_rst_n;
  logic bank2_rst_n;
  logic bank3_rst_n;
  logic engine_rst_n;

  egu_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  egu_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n)
  );

  // one stage a partition, each in its own module so that none is merged
  egu_reset_stage u_reset_bank0 (
    .clk         (clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (bank0_rst_n)
  );

  egu_reset_stage u_reset_bank1 (
    .clk         (clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (bank1_rst_n)
  );

  egu_reset_stage u_reset_bank2 (
    .clk         (clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (bank2_rst_n)
  );

  egu_reset_stage u_reset_bank3 (
    .clk         (clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (bank3_rst_n)
  );

  egu_reset_stage u_reset_engine (
    .clk         (clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (engine_rst_n)
  );

  // receivers
  logic [4:0]             receive_valid;
  logic [4:0][175:0]      receive_flit;
  logic [4:0]             receive_credit;
  logic [4:0][174:0]      head_flit;
  logic [4:0][1:0]        head_bank;
  logic [4:0]             head_pop;
  logic [4:0]             head_offer;
  logic [4:0][3:0]        bank_ready;
  logic [4:0]             receive_error;

  assign receive_valid = {local_valid, link3_valid, link2_valid, link1_valid, link0_valid};
  assign receive_flit = {local_flit, link3_flit, link2_flit, link1_flit, link0_flit};
  assign link0_credit = receive_credit[0];
  assign link1_credit = receive_credit[1];
  assign link2_credit = receive_credit[2];
  assign link3_credit = receive_credit[3];
  assign local_credit = receive_credit[4];

  for (genvar port = 0; port < 5; port++) begin : g_receive
    egu_link_rx u_link_rx (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .pin_valid  (receive_valid[port]),
      .pin_flit   (receive_flit[port]),
      .pin_credit (receive_credit[port]),
      .head_flit  (head_flit[port]),
      .head_bank  (head_bank[port]),
      .bank_ready (bank_ready[port]),
      .head_pop   (head_pop[port]),
      .head_offer (head_offer[port]),
      .error      (receive_error[port])
    );
  end

  // router
  logic [3:0][4:0]   bank_credit;
  logic [4:0][174:0] send_flit;
  logic [3:0][4:0]   send_valid;

  egu_router u_router (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .head_bank   (head_bank),
    .head_flit   (head_flit),
    .head_pop    (head_pop),
    .head_offer  (head_offer),
    .bank_ready  (bank_ready),
    .bank_credit (bank_credit),
    .send_flit   (send_flit),
    .send_valid  (send_valid)
  );

  // banks
  logic [3:0]         bank_req;
  logic [3:0][38:0]   bank_hdr;
  logic [3:0]         bank_take;
  logic [3:0]         bank_pull;
  logic [3:0]         bank_valid;
  logic [3:0][127:0]  bank_data;
  logic [3:0]         bank_done_valid;
  logic [3:0][3:0]    bank_done_slot;
  logic [3:0]         bank_rst_n;

  assign bank_rst_n = {bank3_rst_n, bank2_rst_n, bank1_rst_n, bank0_rst_n};

  egu_bank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_rst_n[0]),
    .in_flit0   ({1'b0, send_flit[0]}),
    .in_flit1   ({1'b0, send_flit[1]}),
    .in_flit2   ({1'b0, send_flit[2]}),
    .in_flit3   ({1'b0, send_flit[3]}),
    .in_flit4   ({1'b0, send_flit[4]}),
    .in_valid   (send_valid[0]),
    .in_credit  (bank_credit[0]),
    .out_req    (bank_req[0]),
    .out_hdr    (bank_hdr[0]),
    .out_take   (bank_take[0]),
    .out_pull   (bank_pull[0]),
    .out_valid  (bank_valid[0]),
    .out_data   (bank_data[0]),
    .done_valid (bank_done_valid[0]),
    .done_slot  (bank_done_slot[0]),
    .spare_in   (4'b0000),
    .spare_out  (),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_link0)
  );

  egu_bank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_rst_n[1]),
    .in_flit0   ({1'b0, send_flit[0]}),
    .in_flit1   ({1'b0, send_flit[1]}),
    .in_flit2   ({1'b0, send_flit[2]}),
    .in_flit3   ({1'b0, send_flit[3]}),
    .in_flit4   ({1'b0, send_flit[4]}),
    .in_valid   (send_valid[1]),
    .in_credit  (bank_credit[1]),
    .out_req    (bank_req[1]),
    .out_hdr    (bank_hdr[1]),
    .out_take   (bank_take[1]),
    .out_pull   (bank_pull[1]),
    .out_valid  (bank_valid[1]),
    .out_data   (bank_data[1]),
    .done_valid (bank_done_valid[1]),
    .done_slot  (bank_done_slot[1]),
    .spare_in   (4'b0000),
    .spare_out  (),
    .scan_en    (scan_en),
    .scan_in    (scan_link0),
    .scan_out   (scan_link1)
  );

  egu_bank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_rst_n[2]),
    .in_flit0   ({1'b0, send_flit[0]}),
    .in_flit1   ({1'b0, send_flit[1]}),
    .in_flit2   ({1'b0, send_flit[2]}),
    .in_flit3   ({1'b0, send_flit[3]}),
    .in_flit4   ({1'b0, send_flit[4]}),
    .in_valid   (send_valid[2]),
    .in_credit  (bank_credit[2]),
    .out_req    (bank_req[2]),
    .out_hdr    (bank_hdr[2]),
    .out_take   (bank_take[2]),
    .out_pull   (bank_pull[2]),
    .out_valid  (bank_valid[2]),
    .out_data   (bank_data[2]),
    .done_valid (bank_done_valid[2]),
    .done_slot  (bank_done_slot[2]),
    .spare_in   (4'b0000),
    .spare_out  (),
    .scan_en    (scan_en),
    .scan_in    (scan_link2),
    .scan_out   (scan_link3)
  );

  egu_bank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_rst_n[3]),
    .in_flit0   ({1'b0, send_flit[0]}),
    .in_flit1   ({1'b0, send_flit[1]}),
    .in_flit2   ({1'b0, send_flit[2]}),
    .in_flit3   ({1'b0, send_flit[3]}),
    .in_flit4   ({1'b0, send_flit[4]}),
    .in_valid   (send_valid[3]),
    .in_credit  (bank_credit[3]),
    .out_req    (bank_req[3]),
    .out_hdr    (bank_hdr[3]),
    .out_take   (bank_take[3]),
    .out_pull   (bank_pull[3]),
    .out_valid  (bank_valid[3]),
    .out_data   (bank_data[3]),
    .done_valid (bank_done_valid[3]),
    .done_slot  (bank_done_slot[3]),
    .spare_in   (4'b0000),
    .spare_out  (),
    .scan_en    (scan_en),
    .scan_in    (scan_link3),
    .scan_out   (scan_link4)
  );

  // engine
  logic         engine_req_valid;
  logic [31:0]  engine_req_row;
  logic [1:0]   engine_req_dims;
  logic         engine_req_state;
  logic         engine_req_ready;
  logic         engine_rsp_valid;
  logic [127:0] engine_rsp_data;
  logic         engine_rsp_ready;
  logic         engine_wr_valid;
  logic [31:0]  engine_wr_row;
  logic [4:0]   engine_wr_beat;
  logic [127:0] engine_wr_data;
  logic         engine_wr_last;
  logic         engine_wr_ready;
  logic         engine_bcast_valid;
  logic [175:0] engine_bcast_flit;
  logic         engine_bcast_ready;
  logic         mem_wr_sent;
  logic         bcast_sent;
  logic [31:0]  cfg_lr;
  logic [31:0]  cfg_eps;
  logic         cfg_valid;

  egu_engine u_engine (
    .clk              (clk),
    .rst_n            (engine_rst_n),
    .bank0_req        (bank_req[0]),
    .bank1_req        (bank_req[1]),
    .bank2_req        (bank_req[2]),
    .bank3_req        (bank_req[3]),
    .bank0_hdr        (bank_hdr[0]),
    .bank1_hdr        (bank_hdr[1]),
    .bank2_hdr        (bank_hdr[2]),
    .bank3_hdr        (bank_hdr[3]),
    .bank0_take       (bank_take[0]),
    .bank1_take       (bank_take[1]),
    .bank2_take       (bank_take[2]),
    .bank3_take       (bank_take[3]),
    .bank0_pull       (bank_pull[0]),
    .bank1_pull       (bank_pull[1]),
    .bank2_pull       (bank_pull[2]),
    .bank3_pull       (bank_pull[3]),
    .bank0_valid      (bank_valid[0]),
    .bank1_valid      (bank_valid[1]),
    .bank2_valid      (bank_valid[2]),
    .bank3_valid      (bank_valid[3]),
    .bank0_data       (bank_data[0]),
    .bank1_data       (bank_data[1]),
    .bank2_data       (bank_data[2]),
    .bank3_data       (bank_data[3]),
    .bank0_done_valid (bank_done_valid[0]),
    .bank1_done_valid (bank_done_valid[1]),
    .bank2_done_valid (bank_done_valid[2]),
    .bank3_done_valid (bank_done_valid[3]),
    .bank0_done_slot  (bank_done_slot[0]),
    .bank1_done_slot  (bank_done_slot[1]),
    .bank2_done_slot  (bank_done_slot[2]),
    .bank3_done_slot  (bank_done_slot[3]),
    .mem_req_valid    (engine_req_valid),
    .mem_req_row      (engine_req_row),
    .mem_req_dims     (engine_req_dims),
    .mem_req_state    (engine_req_state),
    .mem_req_ready    (engine_req_ready),
    .mem_rsp_valid    (engine_rsp_valid),
    .mem_rsp_data     (engine_rsp_data),
    .mem_rsp_ready    (engine_rsp_ready),
    .mem_wr_valid     (engine_wr_valid),
    .mem_wr_row       (engine_wr_row),
    .mem_wr_beat      (engine_wr_beat),
    .mem_wr_data      (engine_wr_data),
    .mem_wr_last      (engine_wr_last),
    .mem_wr_ready     (engine_wr_ready),
    .bcast_valid      (engine_bcast_valid),
    .bcast_flit       (engine_bcast_flit),
    .bcast_ready      (engine_bcast_ready),
    .mem_wr_sent      (mem_wr_sent),
    .bcast_sent       (bcast_sent),
    .cfg_lr           (cfg_lr),
    .cfg_eps          (cfg_eps),
    .cfg_valid        (cfg_valid),
    .spare_in         (4'b0000),
    .spare_out        (),
    .scan_en          (scan_en),
    .scan_in          (scan_link1),
    .scan_out         (scan_link2)
  );

  // memory read requests
  egu_skid #(
    .WIDTH (35)
  ) u_mem_req (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (engine_req_valid),
    .in_ready  (engine_req_ready),
    .in_data   ({engine_req_row, engine_req_dims, engine_req_state}),
    .out_valid (mem_req_valid),
    .out_ready (mem_req_ready),
    .out_data  ({mem_req_row, mem_req_dims, mem_req_state})
  );

  // memory read responses
  egu_skid #(
    .WIDTH (128)
  ) u_mem_rsp (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (mem_rsp_valid),
    .in_ready  (mem_rsp_ready),
    .in_data   (mem_rsp_data),
    .out_valid (engine_rsp_valid),
    .out_ready (engine_rsp_ready),
    .out_data  (engine_rsp_data)
  );

  // memory writes
  egu_skid #(
    .WIDTH (166)
  ) u_mem_wr (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (engine_wr_valid),
    .in_ready  (engine_wr_ready),
    .in_data   ({engine_wr_row, engine_wr_beat, engine_wr_data, engine_wr_last}),
    .out_valid (mem_wr_valid),
    .out_ready (mem_wr_ready),
    .out_data  ({mem_wr_row, mem_wr_beat, mem_wr_data, mem_wr_last})
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mem_wr_sent <= 1'b0;
    end else begin
      mem_wr_sent <= mem_wr_valid && mem_wr_ready && mem_wr_last;
    end
  end

  // broadcast
  egu_port_bcast u_bcast (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (engine_bcast_valid),
    .in_ready   (engine_bcast_ready),
    .in_flit    (engine_bcast_flit),
    .pin_valid  (bcast_valid),
    .pin_flit   (bcast_flit),
    .pin_credit (bcast_credit),
    .sent       (bcast_sent)
  );

  // malformed flit count
  logic [15:0] error_count;

  egu_top_errors u_errors (
    .clk   (clk),
    .rst_n (core_rst_n),
    .error (receive_error),
    .count (error_count)
  );

  // ring node and registers
  logic        register_write;
  logic [5:0]  register_address;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic [15:0] ring_errors;
  logic        config_valid_seen;
  logic        config_start;
  logic        config_send;
  logic [63:0] config_data;

  egu_ring_node u_ring_node (
    .clk                 (ring_clk),
    .rst_n               (ring_reset_n),
    .in_valid            (ring_in_valid),
    .in_data             (ring_in_data),
    .out_valid           (ring_out_valid),
    .out_data            (ring_out_data),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  egu_ring_regs u_ring_regs (
    .clk          (ring_clk),
    .rst_n        (ring_reset_n),
    .write        (register_write),
    .address      (register_address),
    .write_data   (register_write_data),
    .read_data    (register_read_data),
    .errors       (ring_errors),
    .config_valid (config_valid_seen),
    .config_start (config_start),
    .config_send  (config_send),
    .config_data  (config_data)
  );

  // learning rate and epsilon to the core
  egu_cdc_handshake #(
    .WIDTH (64)
  ) u_config_cdc (
    .source_clk        (ring_clk),
    .source_rst_n      (ring_reset_n),
    .source_send       (config_send),
    .source_data       (config_data),
    .source_start      (config_start),
    .destination_clk   (clk),
    .destination_rst_n (core_rst_n),
    .destination_data  ({cfg_eps, cfg_lr}),
    .destination_valid (cfg_valid)
  );

  egu_sync #(
    .WIDTH (1)
  ) u_config_valid_sync (
    .clk (ring_clk),
    .d   (cfg_valid),
    .q   (config_valid_seen)
  );

  // error count to the ring, refreshed continuously
  // the ring copy keeps its reset because ERRORS reads it without its valid
  egu_cdc_handshake #(
    .WIDTH             (16),
    .CLEAR_DESTINATION (1'b1)
  ) u_error_cdc (
    .source_clk        (clk),
    .source_rst_n      (core_rst_n),
    .source_send       (1'b1),
    .source_data       (error_count),
    .source_start      (),
    .destination_clk   (ring_clk),
    .destination_rst_n (ring_reset_n),
    .destination_data  (ring_errors),
    .destination_valid ()
  );

endmodule
