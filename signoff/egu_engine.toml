include = "signoff/egu_engine.limits.toml"
design = "designs/egu_engine.json"

[files]
synth = "build/egu_engine/1_synth.v"
odb = "build/egu_engine/final.odb"
gds = "build/egu_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/egu_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egu_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# the other partition's macro, for the top-level testbench that tests this level where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"
