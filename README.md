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

The routed top level (493.248 x 244.88 um, run 34), written by `make egu-image`; the routed
engine (run 25) and bank (run 36) are in `runs/egu_engine_routed.png` and
`runs/egu_bank_routed.png`, the placed top level of an earlier run in `runs/egu_placed.png`
(`make picture`).

## Targets and results

Figures name the run that made them (records in `runs/`). Engine and bank figures are from their
databases of run 36 (rebuilt from the RTL) and their sign-off runs where the row says so, and the top's from run 34 and its
sign-off run.

| Target (specification) | Measured | Source |
|---|---|---|
| 900 MHz core clock at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 33 ps | engine -29.3 ps at 128 endpoints; bank +0.3 ps; top +2.0 ps (both after the ECO; -118.5 ps and -47.2 ps before it) | sign-off of runs 36 and 34 |
| hold at FF, uncertainty 8 ps | engine -7.3 ps at 72 endpoints; bank -5.4 ps at 14 endpoints; top -193.9 ps at 2,217 endpoints | sign-off of runs 36 and 34 |
| one 64-dimension row every 64 cycles | `row_cycles` 64 | testbench run `workload` |
| about 115,000 placed cells | 272,599 (4 x 48,038 bank, 51,640 engine, 28,807 top, final databases; `scripts/checks/placed_cells.py`) | runs 25, 34, 35 |
| 18 SRAMs | 16 `fakeregfile_128x64` in the banks, 2 `fakeram_256x64` in the engine | RTL |
| SLVT at most 32% of cells | 6.03% over all levels by copies (bank 7.48%, engine 3.38%, top 1.15%; `scripts/checks/slvt_share.py`) | runs 25, 34, 35 |
| outline about 2:1, pins on their sides | 493.248 x 244.88 um, 2.01:1; links and broadcast north, memory and local south, ring and scan west (`scripts/checks/outline_pins.py`) | runs 30, 34 |
| start utilization 46% in banks, 48% in the engine | 45.8% and 47.9% (scan flops included) | run 25 |
| channels between partitions at most 12 um | 11.826 to 11.880 um (`scripts/checks/channels.py` on the top's final database) | run 34 |
| insertion at most 600 ps, skew 100 ps | engine 305 to 466 ps (162 ps); bank 342 to 465 ps after its clock tree; top's flops 476.1 to 872.8 ps (396.7 ps) after routing, partitions' flops about 654 ps on the placement's estimate; over all levels flat, clk 872.8 ps at the latest of 52,187 sinks and 327.6 ps of skew (`scripts/checks/clock_tree.py`) | runs 25, 34, 35 |
| partitions to M5, top to M7; static IR drop 3% per rail | all three levels routed with no router marker; sign-off ir: engine and bank pass (1.0% bar, bank 0.15% in run 36), top 6.23% on VDD at the engine's centre against its 2%; summed drop (own check) not yet run on a routed top | runs 25, 34, 35 |
| testbench: twelve runs under 40 s, coverage 90%, mutants 85% and 70% | twelve runs pass in about 3 s; coverage and mutants as in the specification's "Verification results", in CI | CI |

## Status

The RTL is frozen at commit `b868a80` (the specification's "RTL freeze"); a later RTL change needs
a reason from a report, a review finding or a failing test, and the specification lists each
one (the top's scan chain links, commit `7c4b13e`). The design is **not signed off**.

Every level has been routed with no router marker, streamed to GDS and judged by a full
`signoff run` in both modes: the engine in runs 25 and 36, the bank in runs 35 and 36 and the top in run
34, whose run was cut off by a machine shutdown in its drc check (173 of 201 windows) and wrote
no verdict. No level signs off. Run 36 rebuilt the levels from the RTL after that machine's build
folder was lost. The bank's sign-off run of run 36 failed only on two pending rows that no longer
match anything (port-register skew and clock slew now pass; the rows are removed), and is left
open on hold (-5.4 ps at FF at 14 endpoints), signal slew at SS and the rtl check's unpartnered
registers. The engine was rebuilt too: its first detailed route left a short 0.17 um inside a
parking SRAM's edge, which the flow now prevents by closing M5 along macro pin edges while it
routes; the route then ended with no marker, the ECO took setup from -31.7 ps to -16.0 ps at SS
(hold -7.3 ps at FF) and its views were written; its sign-off run of run 36 passed 24 checks
(lvs, drc, routing, rtl, power and ir among them), failed slack (setup -29.3 ps at SS against
the port budget of `mem_wr_ready`, hold -7.3 ps at FF and -1.8 ps at TT, the last without a
pending row then) and is open on clock-pin slew and signal slew. The top's figures stand from run 34: hold -193.9 ps at FF at 2,217
endpoints, port-register skew, clock and signal slew, IR drop (6.23% at the engine's centre
against 2%), the partitions' scan inputs that synthesis tied off (equiv and rtl; the top's RTL
now joins the chain links itself), its stale bank LEF (macros) and 8 LVS shorts where that LEF
left a 1.08 um band along each bank's edge open. The top is to be placed and routed again on the
current partition views, and its clock tree, where the local receiver's flops are clocked from
476 to 873 ps at SS after routing, against 600 ps and 100 ps of skew, is the largest open item.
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
| `bash scripts/scan_shift.sh LEVEL` | flushes every scan chain of a level's final netlist |
| `make model` | the protocol models (outside CI, about six minutes) |
| `make fp-test` | the floating-point unit tests |
| `python3 tests/gen_cases.py` | regenerates the testbench cases |
| `signoff run signoff/egu_bank.toml --only lock,design,bench` | sign-off checks on one level |

`make` stages rerun only when the content of their inputs changes. Build output goes to
`build/`, which is not part of the repository.
