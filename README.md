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

![Routed top level, egu, with the four banks and the engine as hardened partitions](runs/egu_routed.png)

The routed top level (493.248 x 244.88 um, run 38, M8 and M9 left out), written by
`make egu-image`; the routed engine and bank (run 36) are in `runs/egu_engine_routed.png` and
`runs/egu_bank_routed.png`, the placed top level of an earlier run in `runs/egu_placed.png`
(`make picture`).

## Targets and results

Figures name the run that made them (records in `runs/`). Engine, bank and top figures are from
run 38 (the bank routed by the committed stages from its run-36 global route, the engine on its
run-36 route, both finished again with the current ECO; the top rebuilt on them) and its sign-off
runs where the row says so.

| Target (specification) | Measured | Source |
|---|---|---|
| 900 MHz core clock at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 33 ps | engine -29.3 ps at 129 endpoints (the input budget of `mem_wr_ready`); bank met (+0.4 ps); top -40.5 ps at 7 endpoints (after the ECO; -116.7 ps and -61.1 ps before it at the bank and the top) | sign-off of run 38 |
| hold at FF, uncertainty 8 ps | engine met; bank -1.4 ps at 4 endpoints (an input against its earliest budget); top -111.3 ps at 1,113 endpoints (run 37: -89.9 ps at 2,002) | sign-off of run 38 |
| one 64-dimension row every 64 cycles | `row_cycles` 64 | testbench run `workload` |
| about 115,000 placed cells | 277,128 (4 x 48,039 bank, 51,241 engine, 33,731 top, final databases; `scripts/checks/placed_cells.py`) | run 38 |
| 18 SRAMs | 16 `fakeregfile_128x64` in the banks, 2 `fakeram_256x64` in the engine | RTL |
| SLVT at most 32% of cells | 5.62% over all levels by copies (bank 6.97%, engine 3.61%, top 0.94%; `scripts/checks/slvt_share.py`) | run 38 |
| outline about 2:1, pins on their sides | 493.248 x 244.88 um, 2.01:1; links and broadcast north, memory and local south, ring and scan west (`scripts/checks/outline_pins.py`) | run 38 |
| start utilization 46% in banks, 48% in the engine | 45.8% and 47.9% (scan flops included; `scripts/checks/start_utilization.py`) | run 36 |
| channels between partitions at most 12 um | 11.826 to 11.880 um (`scripts/checks/channels.py` on the top's final database) | run 38 |
| insertion at most 600 ps, skew 100 ps | engine 305 to 466 ps (162 ps); bank 342 to 465 ps after its clock tree; over all levels flat at SS, clk 789.3 ps at the latest of 52,187 sinks and 264.1 ps of skew, ring_clk 357.1 ps and 99.0 ps (`scripts/checks/clock_tree.py`; run 37: 801.6 ps and 274.6 ps) | runs 25, 35, 38 |
| partitions to M5, top to M7; static IR drop 3% per rail | all three levels routed with no router marker; sign-off ir: engine and bank pass (1.0% bar; bank 0.15%, engine 0.84%), top VDD 1.75% at bank 3's centre and VSS 2.53% at the engine's centre against its 2% (run 34: 6.23%); summed with a partition's own drop (own check), VSS 3.37% for the engine and the top against 3%, the rest within it | run 38 |
| testbench: twelve runs under 40 s, coverage 90%, mutants 85% and 70% | twelve runs pass in about 3 s; coverage and mutants as in the specification's "Verification results", in CI | CI |

## Status

The RTL is frozen at commit `b868a80` (the specification's "RTL freeze"); a later RTL change needs
a reason from a report, a review finding or a failing test, and the specification lists each
one (the top's scan chain links, commit `7c4b13e`). The design is **not signed off**.

Every level has been routed with no router marker, streamed to GDS and judged by a full
`signoff run` in both modes, last in run 38. No level signs off. The bank, routed by the
committed detailed-routing and route-fix stages from its global route (10 markers after
detailed routing, 0 after the route fix), ends **SIGNOFF OPEN**: every miss is a row of
`signoff/pending` (hold -1.4 ps at FF at 4 endpoints, 15 slew pins at SS, the rtl check's
unpartnered registers). The engine passed 24 checks; its hold now passes at every corner, and
its run failed slack only on the four hold rows of run 36, which nothing fails under any more
and which are removed (a run limited to slack now reads open); it stays open on setup (-29.3 ps at SS against the budget of
`mem_wr_ready`), clock-pin slew and 8 slew pins. The ECO stage now also swaps the drivers of
nets over the slew limit to SLVT and slows cells on failing hold paths, within their
footprints. The top was built again with the scan fix: its netlist drives each scan port once
and the scan shift simulation passes on all five chains. Its sign-off run ended SIGNOFF FAIL
with 23 checks passed, failing only structure on its pending row for the scan ports, which
nothing failed under any more (removed); lvs passes and drc passes on 250 of the die's 1,250
windows (1 h 48 min with 14 jobs). It is open on slack (hold -111.3 ps at FF at 1,113
endpoints, setup -40.5 ps at 7, output hold -9.2 ps, a pulse-width miss behind one long clock
net), port-register skew, clock-pin and signal slew (most of them the register tree's long
parent nets) and IR on VSS (2.53%); levels fails because the partitions' runs are not PASS.
The placed cell
count is about twice the planned 115,000, for the reasons in the specification's "Cell count and
lane count" section. Open items with their figures are listed in `signoff/pending`.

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
| `eco/` | the late changes as RTL and test patches by revision, the script and make targets that apply them to a copy under `build/eco/` (`eco/README.rst`) |
| `eco/rev1/signoff/`, `eco/rev2/signoff/` | sign-off configurations of the bank and the top of each revision, with the locked limits |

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
| `make egu_bank-final`, `make egu_engine-final`, `make egu-final` | clock tree, routing, the SLVT-swap ECO, fill, extraction and GDS of a level; the top first writes the partitions' abstracts |
| `make signoff` | every level to GDS, `signoff run` on each, the own scripts and the scan shift simulations |
| `make signoff-checks` | the own scripts alone, on what is built |
| `make views`, `make LEVEL-views` | the hand-off views of the levels into `build/views/LEVEL/` (the integration notes, "Hand-off views") |
| `bash scripts/scan_shift.sh LEVEL` | flushes every scan chain of a level's final netlist |
| `make model` | the protocol models (outside CI, about six minutes) |
| `make model RESERVE=2` | the protocol models with the admission reserve of the first late change |
| `make model-selftest` | the reference model's self-test, for revisions 0, 1 and 2 |
| `make fp-test` | the floating-point unit tests |
| `python3 tests/gen_cases.py` | regenerates the testbench cases |
| `signoff run signoff/egu_bank.toml --only lock,design,bench` | sign-off checks on one level |

`make` stages rerun only when the content of their inputs changes. Build output goes to
`build/`, which is not part of the repository.
