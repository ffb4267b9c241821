{
  "top": "egu_engine",
  "files": [
    "rtl/egu_clock_gate.sv",
    "rtl/egu_sram_1p256x64.sv",
    "rtl/egu_fp_add.sv",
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
    "rtl/egu_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "egu_tb",
    "files": [
      "rtl/egu_sram_2p128x64.sv",
      "rtl/egu_bank_queue.sv",
      "rtl/egu_bank_admit.sv",
      "rtl/egu_row_table.sv",
      "rtl/egu_bank_accumulate.sv",
      "rtl/egu_bank_drain.sv",
      "rtl/egu_bank.sv",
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
      "rtl/egu.sv",
      "tb/egu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_engine",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/egu_engine.tcl",
    "sdc": [
      "constraints/egu_engine.func.sdc"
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