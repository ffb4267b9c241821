# the top's supply is fed at its bump sites, which scripts/bump_sites.tcl writes from the grid
include = ["signoff/egu.limits.toml", "signoff/egu.power.toml"]
design = "designs/egu.json"
# the top's drc and flat checks run long
patience = 2

[files]
synth = "build/egu/1_synth.v"
odb = "build/egu/final.odb"
gds = "build/egu/final.gds"

# functional ports in mode shift keep their functional budgets, and the clock and reset pins
# have the same driver as every other port

[[timing.port]]
name = "link*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bcast_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "local_*"
modes = ["shift"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# in mode func the scan ports keep the functional budget that the SDC gives them (the links' 555 ps;
# chain 4, on ring_clk, has 4 ns)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_R"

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

# hardened partitions: views written from each routed partition, one corner a session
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

[[allow]]
what = "constant_output"
names = ["bcast_flit[175]", "bcast_flit[160]", "bcast_flit[161]", "bcast_flit[162]", "bcast_flit[163]", "bcast_flit[164]", "bcast_flit[165]", "bcast_flit[166]", "bcast_flit[167]"]
reason = "a broadcast flit's reserved bit is 0 and its expected count is 1, as the interface states"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own domain"

# the two handshakes between clk and ring_clk (egu_cdc_handshake) and the configuration's valid
# bit back to the ring side (*Arawana-EGU interface*, "Configuration transfer"); the flops carry
# their RTL names, which synthesis keeps since run 41
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.destination_valid", "u_config_cdc.request", "u_config_cdc.acknowledge", "u_error_cdc.request", "u_error_cdc.acknowledge"]
reason = "single-bit request, acknowledge and valid, each into a two-flop synchronizer (egu_sync) of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.held_data"]
to = ["u_config_cdc.destination_data"]
reason = "the held word, loaded only at a start and unchanged until the acknowledge returns; captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_error_cdc.held_data"]
to = ["u_error_cdc.destination_data"]
reason = "the held error count, loaded only at a start and unchanged until the acknowledge returns; captured on the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"
