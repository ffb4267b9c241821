include = "signoff/egu.limits.toml"
design = "designs/egu.json"

[files]
synth = "build/egu/1_synth.v"
odb = "build/egu/final.odb"
gds = "build/egu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/egu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egu.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "egu_bank"
lef = "build/egu_bank/abstract/egu_bank.lef"
gds = "build/egu_bank/final.gds"
lib = { slow = "build/egu_bank/abstract/egu_bank_ss.lib", typical = "build/egu_bank/abstract/egu_bank_tt.lib", fast = "build/egu_bank/abstract/egu_bank_ff.lib" }

[[macro]]
name = "egu_engine"
lef = "build/egu_engine/abstract/egu_engine.lef"
gds = "build/egu_engine/final.gds"
lib = { slow = "build/egu_engine/abstract/egu_engine_ss.lib", typical = "build/egu_engine/abstract/egu_engine_tt.lib", fast = "build/egu_engine/abstract/egu_engine_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"
