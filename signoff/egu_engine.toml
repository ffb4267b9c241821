include = "signoff/egu_engine.limits.toml"
design = "designs/egu_engine.json"

[files]
synth = "build/egu_engine/1_synth.v"
odb = "build/egu_engine/final.odb"
gds = "build/egu_engine/final.gds"

# partition budgets: every boundary signal is launched or captured by a flop at the top, which
# takes 750 ps of the period with its wire; the reset comes from a register next to the pins
[[timing.port]]
name = "*"
input_ns = [0.02, 0.3]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bank*"
input_ns = [0.02, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the memory inputs come from the top's memory-port skid registers beside the engine: 215.8 ps
# outside at most in run 39's flat timing, plus 100 ps of margin
[[timing.port]]
name = "mem_*"
input_ns = [0.02, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bcast_*"
input_ns = [0.02, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
input_ns = [0.02, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "spare_in*"
input_ns = [0.02, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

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

[[allow]]
what = "constant_output"
names = ["bcast_flit[175]", "bcast_flit[160]", "bcast_flit[161]", "bcast_flit[162]", "bcast_flit[163]", "bcast_flit[164]", "bcast_flit[165]", "bcast_flit[166]", "bcast_flit[167]"]
reason = "a broadcast flit's reserved bit is 0 and its expected count is 1, as the interface states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"

[[allow]]
what = "constant_output"
names = ["spare_out[0]", "spare_out[1]", "spare_out[2]", "spare_out[3]"]
reason = "spare ports for the two planned late changes, driven low until a change uses them"

[[allow]]
what = "unread_input"
names = ["spare_in[0]", "spare_in[1]", "spare_in[2]", "spare_in[3]"]
reason = "spare ports for the two planned late changes, read by nothing until a change uses them"
