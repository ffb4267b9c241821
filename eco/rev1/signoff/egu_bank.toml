include = "signoff/egu_bank.limits.toml"
design = "designs/egu_bank.json"

[files]
synth = "build/egu_bank/1_synth.v"
odb = "build/egu_bank/final.odb"
gds = "build/egu_bank/final.gds"

# partition budgets: every boundary signal is launched or captured by a flop at the top, which
# takes 750 ps of the period with its wire; the reset comes from a register next to the pins
[[timing.port]]
name = "*"
input_ns = [0.02, 0.3]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "in_*"
input_ns = [0.02, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "out_take"
input_ns = [0.02, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "out_pull"
input_ns = [0.02, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "done_*"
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

[[allow]]
what = "constant_output"
names = ["spare_out[0]", "spare_out[1]", "spare_out[2]", "spare_out[3]"]
reason = "spare ports for the two planned late changes, driven low until a change uses them"

[[allow]]
what = "unread_input"
names = ["spare_in[0]", "spare_in[1]", "spare_in[2]", "spare_in[3]"]
reason = "spare ports for the two planned late changes, read by nothing until a change uses them"

[[allow]]
what = "unread_input"
names = ["in_flit0[175]", "in_flit1[175]", "in_flit2[175]", "in_flit3[175]", "in_flit4[175]"]
reason = "a flit's bit 175 is reserved and zero, as the interface states; the bank's port registers take bits 174 to 0"

# the ECO starts from the base's routed bank (start/ in the copy links to the base's build
# folders), and the reserve changes the admission logic's gates and adds no flop
[frozen]
start = "start/egu_bank/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the admission reserve changes gates of the admission logic only, and ports, pins, outline and the clock tree stay as routed"

# the late changes' bounds: at most 150 cells added over the bank and the top of a revision
# (their sum is scripts/checks/eco_cells.py's), and at most 1% of the 49,328 cells of the
# bank's final database (run 41) moved
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 493
