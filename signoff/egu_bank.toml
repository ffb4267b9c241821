include = "signoff/egu_bank.limits.toml"
design = "designs/egu_bank.json"

[files]
synth = "build/egu_bank/1_synth.v"
odb = "build/egu_bank/final.odb"
gds = "build/egu_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/egu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egu_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# the other partition's macro, for the top-level testbench that tests this level where it stands
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"
