{
  "top": "egu",
  "files": [
    "rtl/egu_clock_gate.sv",
    "rtl/egu_sram_2p128x64.sv",
    "rtl/egu_fp_add.sv",
    "rtl/egu_bank_queue.sv",
    "rtl/egu_bank_admit.sv",
    "rtl/egu_row_table.sv",
    "rtl/egu_bank_accumulate.sv",
    "rtl/egu_bank_drain.sv",
    "rtl/egu_bank.sv",
    "rtl/egu_sram_1p256x64.sv",
    "rtl/egu_fp_fma.sv",
    "rtl/egu_fp_sqrt.sv",
    "rtl/egu_fp_div.sv",
    "rtl/egu_engine_regfile.sv",
    "rtl/egu_engine_queue.sv",
    "rtl/egu_scalar.sv",
    "rtl/egu_engine_park.sv",
    "rtl/egu_engine_port.sv",
    "rtl/egu_engine_mem.sv",
    "rtl/egu_engine_in.sv",
    "rtl/egu_engine_lanes.sv",
    "rtl/egu_engine_out.sv",
    "rtl/egu_engine.sv",
    "rtl/egu_sync.sv",
    "rtl/egu_skid.sv",
    "rtl/egu_link_rx.sv",
    "rtl/egu_router.sv",
    "rtl/egu_port_bcast.sv",
    "rtl/egu_top_errors.sv",
    "rtl/egu_cdc_handshake.sv",
    "rtl/egu_ring_regs.sv",
    "rtl/egu_ring_node.sv",
    "rtl/egu_reset_stage.sv",
    "rtl/egu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "egu_tb",
    "files": [
      "tb/egu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=table_full",
      "+test=parity",
      "+test=write_before_read",
      "+test=aligned",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=malformed",
      "+test=fp_specials",
      "+test=hazards",
      "+test=drain_stream",
      "+test=mixed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/egu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "egu_bank",
    "egu_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/egu.tcl",
    "sdc": [
      "constraints/egu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}