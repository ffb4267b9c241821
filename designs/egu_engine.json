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
  "bench": null,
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