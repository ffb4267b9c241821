module egu_engine #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bank0_req,
  input  logic [38:0]  bank0_hdr,
  output logic         bank0_take,
  output logic         bank0_pull,
  input  logic         bank0_valid,
  input  logic [127:0] bank0_data,
  output logic         bank0_done_valid,
  output logic [3:0]   bank0_done_slot,

  input  logic         bank1_req,
  input  logic [38:0]  bank1_hdr,
  output logic         bank1_take,
  output logic         bank1_pull,
  input  logic         bank1_valid,
  input  logic [127:0] bank1_data,
  output logic         bank1_done_valid,
  output logic [3:0]   bank1_done_slot,

  input  logic         bank2_req,
  input  logic [38:0]  bank2_hdr,
  output logic         bank2_take,
  output logic         bank2_pull,
  input  logic         bank2_valid,
  input  logic [127:0] bank2_data,
  output logic         bank2_done_valid,
  output logic [3:0]   bank2_done_slot,

  input  logic         bank3_req,
  input  logic [38:0]  bank3_hdr,
  output logic         bank3_take,
  output logic         bank3_pull,
  input  logic         bank3_valid,
  input  logic [127:0] bank3_data,
  output logic         bank3_done_valid,
  output logic [3:0]   bank3_done_slot,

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

  output logic         bcast_valid,
  output logic [175:0] bcast_flit,
  input  logic         bcast_ready,

  input  logic         mem_wr_sent,
  input  logic         bcast_sent,

  input  logic [31:0]  cfg_lr,
  input  logic [31:0]  cfg_eps,
  input  logic         cfg_valid,

  input  logic [3:0]   spare_in,
  output logic [3:0]   spare_out,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int SLOTS = 16;
  // result beats until both stages have taken them; each stage holds two beats more
  localparam int OUT_DEPTH = 5;

  // two rows of weight beats: the next row's 16 are requested as the lanes begin the row
  // being stepped, so a read has that row's 64 cycles from request to lanes (the
  // specification's "Engine": memory latency up to about 60 cycles and the port stages)
  localparam int WEIGHT_DEPTH = 32;

  assign spare_out = '0;
  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = ^{spare_in, scan_in};

  // configuration pair for the rows taken from now on
  logic [31:0] cfg_lr_q;
  logic [31:0] cfg_eps_q;
  logic        cfg_valid_q;
  logic [31:0] lr;
  logic [31:0] eps;
  logic        cfg_held;
  logic        cfg_differs;
  logic [4:0]  cfg_users;
  logic        cfg_load;
  logic        config_release;

  // the pair changes only when no row in the scalar unit still needs the old one
  assign cfg_load = cfg_differs && cfg_users == 0;

  // row slots, in the order taken
  logic       take_allow;
  logic       take;
  logic [1:0] take_bank;
  logic [38:0] take_hdr;
  logic [4:0] take_ptr;
  logic [4:0] done_ptr;
  logic       row_done;
  logic       state_busy;

  assign take_allow = 5'(take_ptr - done_ptr) != 5'(SLOTS) && cfg_valid_q && cfg_held && !cfg_differs && !state_busy;

  // the pair has no reset; cfg_held marks it loaded, and the compare is forced until then
  always_ff @(posedge clk) begin
    cfg_lr_q <= cfg_lr;
    cfg_eps_q <= cfg_eps;
    if (cfg_load) begin
      lr <= cfg_lr_q;
      eps <= cfg_eps_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_held <= 1'b0;
      cfg_differs <= 1'b0;
      cfg_users <= '0;
      take_ptr <= '0;
      done_ptr <= '0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cfg_differs <= cfg_valid_q && (!cfg_held || {cfg_lr_q, cfg_eps_q} != {lr, eps});
      if (cfg_load) begin
        cfg_held <= 1'b1;
      end
      cfg_users <= cfg_users + 5'(take) - 5'(config_release);
      take_ptr <= take_ptr + 5'(take);
      done_ptr <= done_ptr + 5'(row_done);
    end
  end

  // row headers by slot
  logic [SLOTS*41-1:0] headers;
  logic [31:0]         slot_row [SLOTS];
  logic [1:0]          slot_dims [SLOTS];
  logic                slot_parity [SLOTS];
  logic [1:0]          slot_bank [SLOTS];
  logic [3:0]          slot_bank_slot [SLOTS];

  egu_engine_regfile #(
    .WIDTH (41),
    .DEPTH (SLOTS)
  ) u_headers (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (take),
    .write_index (take_ptr[3:0]),
    .write_data  ({take_bank, take_hdr}),
    .entries     (headers)
  );

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    assign {slot_bank[i], slot_parity[i], slot_bank_slot[i], slot_dims[i], slot_row[i]} = headers[i*41 +: 41];
  end

  // header reads use registered one-hot selects to keep the decoders and their fanout off
  // the read paths, so a read is valid two cycles after its slot changes
  logic [3:0]       read_slot;
  logic [3:0]       weight_slot;
  logic [3:0]       scalar_slot;
  logic [3:0]       write_slot;
  logic [3:0]       flit_slot;
  logic [3:0]       done_slot;
  logic [SLOTS-1:0] read_select;
  logic [SLOTS-1:0] weight_select;
  logic [SLOTS-1:0] scalar_select;
  logic [SLOTS-1:0] write_select;
  logic [SLOTS-1:0] flit_select;
  logic [SLOTS-1:0] done_select;
  logic [1:0]       read_dims;
  logic [31:0]      weight_row;
  logic [1:0]       weight_dims;
  logic [1:0]       scalar_dims;
  logic [31:0]      write_row;
  logic [31:0]      flit_row;
  logic [1:0]       flit_dims;
  logic             flit_parity;
  logic [1:0]       done_bank;
  logic [3:0]       done_bank_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
      weight_select <= '0;
      scalar_select <= '0;
      write_select <= '0;
      flit_select <= '0;
      done_select <= '0;
    end else begin
      read_select <= SLOTS'(1) << read_slot;
      weight_select <= SLOTS'(1) << weight_slot;
      scalar_select <= SLOTS'(1) << scalar_slot;
      write_select <= SLOTS'(1) << write_slot;
      flit_select <= SLOTS'(1) << flit_slot;
      done_select <= SLOTS'(1) << done_slot;
    end
  end

  always_comb begin
    read_dims = '0;
    weight_row = '0;
    weight_dims = '0;
    scalar_dims = '0;
    write_row = '0;
    flit_row = '0;
    flit_dims = '0;
    flit_parity = 1'b0;
    done_bank = '0;
    done_bank_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      read_dims = read_dims | (slot_dims[i] & {2{read_select[i]}});
      weight_row = weight_row | (slot_row[i] & {32{weight_select[i]}});
      weight_dims = weight_dims | (slot_dims[i] & {2{weight_select[i]}});
      scalar_dims = scalar_dims | (slot_dims[i] & {2{scalar_select[i]}});
      write_row = write_row | (slot_row[i] & {32{write_select[i]}});
      flit_row = flit_row | (slot_row[i] & {32{flit_select[i]}});
      flit_dims = flit_dims | (slot_dims[i] & {2{flit_select[i]}});
      flit_parity = flit_parity | (slot_parity[i] & flit_select[i]);
      done_bank = done_bank | (slot_bank[i] & {2{done_select[i]}});
      done_bank_slot = done_bank_slot | (slot_bank_slot[i] & {4{done_select[i]}});
    end
  end

  // bank side
  logic [3:0]   bank_take;
  logic [3:0]   bank_pull;
  logic         arrive_valid;
  logic [127:0] arrive_data;
  logic         arrive_odd;
  logic         arrive_last;
  logic         arrive_pop;
  logic         park_write;
  logic [7:0]   park_address;
  logic [127:0] park_data;
  logic         row_parked;

  egu_engine_in u_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bank_req     ({bank3_req, bank2_req, bank1_req, bank0_req}),
    .bank_hdr     ({bank3_hdr, bank2_hdr, bank1_hdr, bank0_hdr}),
    .bank_valid   ({bank3_valid, bank2_valid, bank1_valid, bank0_valid}),
    .bank_data    ({bank3_data, bank2_data, bank1_data, bank0_data}),
    .bank_take    (bank_take),
    .bank_pull    (bank_pull),
    .take_allow   (take_allow),
    .take         (take),
    .take_bank    (take_bank),
    .take_hdr     (take_hdr),
    .arrive_valid (arrive_valid),
    .arrive_data  (arrive_data),
    .arrive_odd   (arrive_odd),
    .arrive_last  (arrive_last),
    .arrive_pop   (arrive_pop),
    .take_slot    (take_ptr[3:0]),
    .park_write   (park_write),
    .park_address (park_address),
    .park_data    (park_data),
    .row_parked   (row_parked)
  );

  assign {bank3_take, bank2_take, bank1_take, bank0_take} = bank_take;
  assign {bank3_pull, bank2_pull, bank1_pull, bank0_pull} = bank_pull;

  // parking memories
  logic         grad_valid;
  logic [127:0] grad_data;
  logic         grad_last;
  logic         grad_pop;

  egu_engine_park u_park (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (park_write),
    .write_address (park_address),
    .write_data    (park_data),
    .row_parked    (row_parked),
    .read_slot     (read_slot),
    .read_dims     (read_dims),
    .grad_valid    (grad_valid),
    .grad_data     (grad_data),
    .grad_last     (grad_last),
    .grad_pop      (grad_pop)
  );

  // memory side
  logic         weight_valid;
  logic [127:0] weight_data;
  logic         weight_pop;
  logic         scalar_acc_valid;
  logic [31:0]  scalar_acc;
  logic         acc_write;
  logic [31:0]  acc_value;
  logic         acc_write_ready;
  logic [31:0]  write_acc;

  egu_engine_mem #(
    .WEIGHT_DEPTH (WEIGHT_DEPTH)
  ) u_mem (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .mem_req_valid    (mem_req_valid),
    .mem_req_row      (mem_req_row),
    .mem_req_dims     (mem_req_dims),
    .mem_req_state    (mem_req_state),
    .mem_req_ready    (mem_req_ready),
    .mem_rsp_valid    (mem_rsp_valid),
    .mem_rsp_data     (mem_rsp_data),
    .mem_rsp_ready    (mem_rsp_ready),
    .take             (take),
    .take_slot        (take_ptr[3:0]),
    .take_row         (take_hdr[31:0]),
    .take_dims        (take_hdr[33:32]),
    .state_busy       (state_busy),
    .weight_slot      (weight_slot),
    .weight_row       (weight_row),
    .weight_dims      (weight_dims),
    .weight_valid     (weight_valid),
    .weight_data      (weight_data),
    .weight_pop       (weight_pop),
    .scalar_slot      (scalar_slot),
    .scalar_select    (scalar_select),
    .scalar_acc_valid (scalar_acc_valid),
    .scalar_acc       (scalar_acc),
    .acc_write        (acc_write),
    .acc_value        (acc_value),
    .acc_write_ready  (acc_write_ready),
    .write_select     (write_select),
    .write_acc        (write_acc)
  );

  // lanes
  logic         factor_valid;
  logic [31:0]  factor;
  logic         factor_pop;
  logic         sums_ready;
  logic [1:0]   sums_pair;
  logic [63:0]  sums_data;
  logic         sums_release;
  logic         result_valid;
  logic [127:0] result_data;
  logic         result_last;
  logic         result_free;

  egu_engine_lanes #(
    .LANES     (LANES),
    .OUT_DEPTH (OUT_DEPTH)
  ) u_lanes (
    .clk          (clk),
    .rst_n        (rst_n),
    .arrive_valid (arrive_valid),
    .arrive_data  (arrive_data),
    .arrive_odd   (arrive_odd),
    .arrive_last  (arrive_last),
    .arrive_pop   (arrive_pop),
    .grad_valid   (grad_valid),
    .grad_data    (grad_data),
    .grad_last    (grad_last),
    .grad_pop     (grad_pop),
    .weight_valid (weight_valid),
    .weight_data  (weight_data),
    .weight_pop   (weight_pop),
    .factor_valid (factor_valid),
    .factor       (factor),
    .factor_pop   (factor_pop),
    .sums_ready   (sums_ready),
    .sums_pair    (sums_pair),
    .sums_data    (sums_data),
    .sums_release (sums_release),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_last  (result_last),
    .result_free  (result_free)
  );

  // step factor
  egu_scalar u_scalar (
    .clk             (clk),
    .rst_n           (rst_n),
    .sums_ready      (sums_ready),
    .sums_pair       (sums_pair),
    .sums_data       (sums_data),
    .sums_release    (sums_release),
    .slot            (scalar_slot),
    .dims            (scalar_dims),
    .acc_valid       (scalar_acc_valid),
    .acc             (scalar_acc),
    .acc_write       (acc_write),
    .acc_value       (acc_value),
    .acc_write_ready (acc_write_ready),
    .lr              (lr),
    .eps             (eps),
    .config_release  (config_release),
    .factor_valid    (factor_valid),
    .factor          (factor),
    .factor_pop      (factor_pop)
  );

  // write, broadcast and done
  logic [3:0]  bank_done_valid;
  logic [15:0] bank_done_slot;

  egu_engine_out #(
    .DEPTH (OUT_DEPTH)
  ) u_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_last     (result_last),
    .result_free     (result_free),
    .write_slot      (write_slot),
    .write_row       (write_row),
    .write_acc       (write_acc),
    .flit_slot       (flit_slot),
    .flit_row        (flit_row),
    .flit_dims       (flit_dims),
    .flit_parity     (flit_parity),
    .done_slot       (done_slot),
    .done_bank       (done_bank),
    .done_bank_slot  (done_bank_slot),
    .row_done        (row_done),
    .mem_wr_valid    (mem_wr_valid),
    .mem_wr_row      (mem_wr_row),
    .mem_wr_beat     (mem_wr_beat),
    .mem_wr_data     (mem_wr_data),
    .mem_wr_last     (mem_wr_last),
    .mem_wr_ready    (mem_wr_ready),
    .mem_wr_sent     (mem_wr_sent),
    .bcast_valid     (bcast_valid),
    .bcast_flit      (bcast_flit),
    .bcast_ready     (bcast_ready),
    .bcast_sent      (bcast_sent),
    .bank_done_valid (bank_done_valid),
    .bank_done_slot  (bank_done_slot)
  );

  assign {bank3_done_valid, bank2_done_valid, bank1_done_valid, bank0_done_valid} = bank_done_valid;
  assign {bank3_done_slot, bank2_done_slot, bank1_done_slot, bank0_done_slot} = bank_done_slot;

endmodule
