{
  "top": "egu_bank",
  "files": [
    "rtl/egu_clock_gate.sv",
    "rtl/egu_sram_2p128x64.sv",
    "rtl/egu_fp_add.sv",
    "rtl/egu_bank_queue.sv",
    "rtl/egu_bank_admit.sv",
    "rtl/egu_row_table.sv",
    "rtl/egu_bank_accumulate.sv",
    "rtl/egu_bank_drain.sv",
    "rtl/egu_bank.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/egu_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/egu_bank.tcl", "sdc": ["constraints/egu_bank.func.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
