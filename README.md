# Arawana-EGU

Arawana-EGU is the row-wise Adagrad embedding-update engine of a recommendation training
accelerator, built in ASAP7 for 900 MHz. Replicas send gradient rows of 16, 32 or 64 binary32
values as 176-bit flits on four credit-based link ports and one local port. A router hashes each
row to one of four owner banks, which sum the contributions of each row in a 16-entry table and
four 128x64 two-port SRAMs. When a row has all its contributions, the update engine reads the
row's accumulator and weights from memory, applies the Adagrad step on two fused multiply-add
lanes, writes the row back and broadcasts it. Learning rate and epsilon arrive on a register
ring clocked at 100 MHz.

The design has three levels: the top `egu`, the bank partition `egu_bank` (placed four times)
and the engine partition `egu_engine`, with 18 SRAMs in all.

![Routed engine partition, egu_engine, with its two parking SRAMs in the middle](runs/egu_engine_routed.png)

The routed engine partition (92.448 x 200.88 um, run 25), written by `make egu_engine-image`.
The placed top level of an earlier run is in `runs/egu_placed.png` (`make picture`).

## Targets and results

Figures name the run that made them (records in `runs/`). Engine figures are from its routed and
extracted database of run 25 and that database's sign-off run, the bank's from run 29 and its
sign-off run, and the top's from runs 27, 30 and 32, which had not finished detailed routing
when these figures were written.

| Target (specification) | Measured | Source |
|---|---|---|
| 900 MHz core clock at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 33 ps | engine -32.8 ps at 3 endpoints; bank -125.0 ps at 467 endpoints; top +0.3 ps after its clock tree, -61.1 ps on its last global route's estimate | sign-off of runs 25 and 29; runs 27, 32 |
| hold at FF, uncertainty 8 ps | engine -7.5 ps at 35 endpoints; bank -49.1 ps at 181 endpoints; top +4.9 ps after its clock tree, -327.4 ps on its last global route's estimate (not repaired there) | sign-off of runs 25 and 29; runs 27, 32 |
| one 64-dimension row every 64 cycles | `row_cycles` 64 | testbench run `workload` |
| about 115,000 placed cells | 272,715 (4 x 48,038 bank and 51,640 engine, final; 28,923 top after its clock tree; `scripts/checks/placed_cells.py`) | runs 25, 29, 30 |
| 18 SRAMs | 16 `fakeregfile_128x64` in the banks, 2 `fakeram_256x64` in the engine | RTL |
| SLVT at most 32% of cells | 3.70% over all levels by copies (bank 4.24%, engine 3.38%, top 0.69%; `scripts/checks/slvt_share.py`) | runs 25, 29, 30 |
| outline about 2:1, pins on their sides | 493.248 x 244.88 um, 2.01:1; links and broadcast north, memory and local south, ring and scan west (`scripts/checks/outline_pins.py`) | run 30 |
| start utilization 46% in banks, 48% in the engine | 45.8% and 47.9% (scan flops included) | run 25 |
| channels between partitions at most 12 um | 11.826 to 11.880 um (`scripts/checks/channels.py` on the top's clock-tree database) | run 30 |
| insertion at most 600 ps, skew 100 ps | engine 305 to 466 ps (162 ps); bank 342 to 465 ps after its clock tree (123 ps, the SRAM clock pins last); top: partition pins at 334 to 339 ps, partitions' flops at 656 ps and the top's own flops at 501 to 716 ps (mean 650 ps), at SS after the tree | runs 25, 27 |
| partitions to M5, top to M7; static IR drop 3% per rail | engine and bank routed on M2 to M5 with no marker, and their sign-off ir passes (1.0% bar, fed at their M5 pins; bank 0.15%); top not routed; summed drop not measured | runs 25, 29 |
| testbench: twelve runs under 40 s, coverage 90%, mutants 85% and 70% | twelve runs pass in about 3 s; coverage and mutants as in the specification's "Verification results", in CI | CI |

## Status

The RTL is frozen at commit `b868a80` (the specification's "RTL freeze"); a later RTL change needs
a reason from a report, a review finding or a failing test. The design is **not signed off**.

Both partitions are routed with no marker and have a GDS and views (runs 25 and 29). The engine's
full `signoff run` ends FAIL on slack (-32.8 ps setup, -7.5 ps hold), clock-pin slew and signal
slew; the bank's ends FAIL on rtl (registers that synthesis renamed have no partner in the RTL,
while equiv and gatesim pass), slack (-125.0 ps setup, -49.1 ps hold), clocks (port skew, clock
slew) and electrical (signal slew). Every one of those misses is listed in `signoff/pending`. The
bank's last three routing markers, spacings to power via stacks, are cleared by the route fix
stage, which removes those stacks. The top now has a clock trunk of its own to the partition
pins, which brings the partitions' and the top's flops together, and a 32 um router strip, which
took its first global route's overflow from 3,923 to 87 (run 27). The top's latest global route
(run 32) ends with 180 overflow, -61.1 ps setup and -327.4 ps hold on its estimate: the hold
misses come from the local receiver's clock leaves, which span up to 142 um, and are not repaired
on the routed estimate, because that repair did not end its first pass in 70 minutes. Its
detailed routing had just started at this landing, so the top has no routed database, GDS or
sign-off run yet. The placed cell count is about twice the planned 115,000, for the reasons in the
specification's "Cell count and lane count" section. Open items with their figures are listed in
`signoff/pending`.

`signoff` is a tool that the project needs and that it does not contain; it judges what the flow
builds. `make signoff` rebuilds every level to GDS from a clean checkout, runs `signoff run` on
the bank, the engine and the top, then the project's own scripts (flat timing, clock tree, cell
count, SLVT share, outline and pins, starting utilization, channels, summed IR drop, and the scan
shift simulation of every chain at every level), and fails if any of them failed. Only SIGNOFF
PASS counts as signed off.

Yosys writes a part-select with a computed base as a select with a negative signed base, which
Verilator 5.046 reads wrongly; the sign-off mutant check simulates that form. The RTL therefore
writes such selects with constant bases under an index compare (proved equal by Yosys).


## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | top-level testbench (twelve runs) and the four-state bench |
| `tests/` | case generator, generated cases (`tests/cases/`), floating-point unit tests |
| `model/` | bit-exact reference model and the Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits |
| `doc/` | specification, interface, design review, protocol models, physical design, integration notes |
| `runs/` | run records, report excerpts and layout pictures |
| `scripts/` | CI driver and the project's own checks |

## Tools

The flow needs the tools installed on the project's machines: Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, Python 3, Tcl with tcllib, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and `rumur` for the protocol models
(`apt-get install rumur`). Sign-off is the installed `signoff` command, which the project
requires; only its SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI checks (`scripts/ci.sh`); ends with `ci: N passed, N failed` |
| `make egu_bank-place`, `make egu_engine-place`, `make egu-place` | synthesis to timing repair after placement for one level |
| `make egu_bank-final`, `make egu_engine-final`, `make egu-final` | clock tree, routing, fill, extraction and GDS of a level; the top first writes the partitions' abstracts |
| `make signoff` | every level to GDS, `signoff run` on each, the own scripts and the scan shift simulations |
| `make signoff-checks` | the own scripts alone, on what is built |
| `bash scripts/scan_shift.sh LEVEL` | flushes every scan chain of a level's final netlist |
| `make model` | the protocol models (outside CI, about six minutes) |
| `make fp-test` | the floating-point unit tests |
| `python3 tests/gen_cases.py` | regenerates the testbench cases |
| `signoff run signoff/egu_bank.toml --only lock,design,bench` | sign-off checks on one level |

`make` stages rerun only when the content of their inputs changes. Build output goes to
`build/`, which is not part of the repository.
