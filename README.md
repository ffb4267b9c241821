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

The routed top level (493.248 x 244.88 um, run 41, M8 and M9 left out), written by
`make egu-image`; the routed engine (run 39b) and bank (run 41) are in `runs/egu_engine_routed.png` and
`runs/egu_bank_routed.png`, the placed top level of an earlier run in `runs/egu_placed.png`
(`make picture`).

## Targets and results

Figures name the run that made them (records in `runs/`). The link receivers and the engine's
weight queue changed in run 46, so the engine's and the top's layout figures from runs 44 and 45
belong to the RTL before that change. The bank's RTL did not change, and run 46 repeated its
figures. The top on the current RTL was measured only in copies, to its global route (runs 47 to
49). Other rows name their run.

| Target (specification) | Measured | Source |
|---|---|---|
| 900 MHz core clock at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 33 ps | bank met, +6.3 ps; engine met, +5.2 ps (run 45, SIGNOFF PASS each, as in run 44); top -11.9 ps after the ECO swaps on the flow's extraction (run 45, before its ECO stage with routing; not signed off), met at run 44's sign-off; flat over all levels -4.5 ps at one endpoint, `scan_in[1]` into bank 0 (`scripts/checks/flat_timing.py`, run 44; not run on run 45) | sign-off runs of run 45, own checks of run 44 |
| hold at FF, uncertainty 8 ps | bank met, +4.7 ps; engine met, +5.0 ps (run 45); top -24.2 ps after the ECO swaps on the flow's extraction (run 45, before its ECO stage with routing; not signed off), -1.5 ps at one endpoint at run 44's sign-off (its reset into the engine); flat over all levels -12.2 ps at 27 endpoints, all from the top into the engine (run 44, before the top was rebuilt on the engine's views) | sign-off runs of run 45, own checks of run 44 |
| one 64-dimension row every 64 cycles | `row_cycles` 64.00 with memory answering 60 cycles after each request; 128 flits on one port in 130 cycles with a partner that adds one register each way | testbench runs `workload` and `drain_stream` (run 46) |
| about 115,000 placed cells (requirements' estimate) | planned from synthesis and the flow's additions at 49,000 a bank, 51,000 engine, 29,000 top (276,000 over all levels; the specification's "Cell count and lane count"); measured 49,325 bank, 54,421 engine, 40,821 top, 292,542 over all levels (`scripts/checks/placed_cells.py`: the top misses) | run 44 |
| 18 SRAMs | 16 `fakeregfile_128x64` in the banks, 2 `fakeram_256x64` in the engine | RTL |
| SLVT at most 32% of cells | 4.44% over all levels by copies (`scripts/checks/slvt_share.py`; run 42: 4.43%) | run 44 |
| outline about 2:1, pins on their sides | 493.248 x 244.88 um, 2.01:1; links and broadcast north, memory and local south, ring and scan west (`scripts/checks/outline_pins.py`) | run 38 |
| start utilization 46% in banks, 48% in the engine | 45.8% and 47.9% (scan flops included; `scripts/checks/start_utilization.py`) | run 36 |
| channels between partitions at most 12 um | 11.826 to 11.880 um (`scripts/checks/channels.py` on the top's final database) | run 38 |
| insertion at most 600 ps, skew 100 ps | own trees at SS: bank 326.5 to 423.6 ps, engine 320.0 to 490.0 ps; the top's flops 542.9 to 851.6 ps after routing, with its tree balanced by delay on the placement's estimate; over all levels flat: clk 851.7 ps and 235.8 ps of skew (`scripts/checks/clock_tree.py`, run 44; run 42: 851.9 ps and 236.1 ps, run 39: 795.9 ps and 224.8 ps) | runs 41 and 44 |
| partitions to M5, top to M7; static IR drop 3% per rail | all three levels routed with no router marker (run 41); sign-off ir: bank and engine pass (run 41); top VSS 1.62% and VDD 0.93% against its 2% (run 41's limited sign-off run; run 39: 2.70%); the sum for the engine and the top was not run on run 41, as it reads the top's full sign-off report (run 38: 3.37% against 3%) | run 41 |
| testbench: twelve runs under 40 s, coverage 90%, mutants 85% and 70% | twelve runs pass in about 4 s; coverage and mutants as in the specification's "Verification results", in CI for the base and for each revision's bank and top | CI |

## Status

The RTL is frozen at commit `b868a80` (the specification's "RTL freeze"); a later RTL change needs
a reason from a report, a review finding or a failing test, and the specification lists each
one (the top's scan chain links, commit `7c4b13e`; the link receivers' credit loop and the
engine's 32-beat weight queue, commit `1ea1a7f`; the receivers' own pop and the router's send
load, commits `21ec9a1` and `5beb5d6`). The design as a whole is **not signed off**.

The flow builds every level from the RTL with the committed scripts, each level at its pinned
thread count (5 for the partitions, 8 for the top; `flow/flow.mk`). After detailed routing, an ECO
stage on the routed database (`flow/eco_route.tcl`) buffers nets over 288 ps of slew, repairs
setup and hold on the extracted parasitics with 5 ps margins, legalizes only its new cells, routes
only the nets it touched, and repeats on the extraction of its own result at most twice. A route of
that stage that ends with router markers is read in an openroad session of its own
(`flow/route_session.tcl`), since the markers of the stage's own session were not on the wiring
(run 47). The engine's stage widens its setup margin by the distance between sign-off's reference
register for port budgets at SS and the flow's (run 49).

| Level | Layout | Sign-off |
|---|---|---|
| `egu_bank` | run 46, on the current RTL | **SIGNOFF PASS** (setup +6.3 ps, hold +4.7 ps) |
| `egu_engine` | run 49, rebuilt at a starting utilization of 0.486 (93.744 x 200.880 um) | **SIGNOFF PASS** (setup +5.7 ps, hold +4.8 ps, die 18,831 um2) |
| `egu` | not built on the engine's current views | not signed off; its last sign-off run (run 44) was on the RTL before run 46 |

The engine's first layout on the current RTL (run 49, 95.040 x 200.880 um) ended SIGNOFF FAIL:
its die was 19,092 um2 against the limit of 18,900 um2, and setup missed by 0.5 ps at 3 endpoints
from `rst_n`, which the flow read at +10.2 ps because its port budgets counted from another
reference register than sign-off's. Both causes are mended (`runs/49_engine_signoff_and_top_tree.rst`).
The engine was then rebuilt from synthesis at a starting utilization of 0.486. Its ECO stage with
routing read setup +6.6 ps and hold +4.8 ps at FF on its own extraction, with no router marker,
and its sign-off run passed (run 49).

The top's RTL was judged in copies of the checkout to their global route (runs 47 and 48, on the
engine's views of run 46). The receivers' loop through the router is gone, and the one miss beyond
20 ps that remained (-82.5 ps, the local port's send-gate enable) is mended in the RTL. The top's
register tree now keeps the tree builder's delay chains at their loads and is legalized while it
is balanced. In copies of its clock-tree stage this took the flops' clock from 773.3 to 837.8 ps
(10% to 90%, median 789.5 ps) to 727.2 to 746.2 ps (median 734.9 ps) at SS, but its hold repair
added 4,736 buffers against 4,021, and on the global route's estimate the spread widens again to
734.2 to 798.3 ps. The top's layout on the engine's current views and its sign-off have not run.

The two late changes are specified (the interface's "Revisions"), with RTL and test patches in
`eco/`, their sign-off configurations, a physical ECO script and hand-off view targets. Revision
1's admission counts the free entries in a balanced tree and selects between its two results
last; `make proofs` proves it equal to the serial form. On the bank (run 45) the change script
finds 328 changed points: the revision's synthesis gives the grant's whole fan-out cone a new
structure, so 304 registers' cones are rewired and 1,205 gates joined again. With its new gates
started in SLVT and a bounded sizing repair, the change adds 118 cells, moves 110 (0.22%), adds no
clock buffer and routes with no marker, and its sign-off run on the bank misses setup by 244.1 ps
at 292 endpoints (hold +3.6 ps; frozen, lvs, drc, equiv and goals pass). A routed sizing round
then took the extraction to -159.8 ps, in a run that stopped at its report (`runs/`). Revision 2
on that database adds 15 cells with no clock buffer; its first run left the newly read port
`spare_in[0]` without a port buffer and unrouted; the script now gives it a buffer and routes it, and the second run added 16 cells with no marker (setup -152.1 ps on its own extraction; its sign-off had not reported). The revisions' top,
`make signoff` in one go and release 1.0 were not run.

`signoff` is a tool that the project needs and that it does not contain; it judges what the flow
builds. `make signoff` rebuilds every level of the frozen design and of both revisions to GDS
with their hand-off views from a clean checkout, runs `signoff run` on the bank, the engine and
the top and on each revision's bank and top in its copy, then the project's own scripts (flat timing, clock tree, cell
count, SLVT share, outline and pins, starting utilization, channels, summed IR drop, and the scan
shift simulation of every chain at every level). A sign-off run passes only when its last line
is SIGNOFF PASS, so a level that ends SIGNOFF OPEN counts as failed in the summary
(`build/checks/summary.txt`) and in the exit status, and `make signoff` fails if any run or
script failed.

Yosys writes a part-select with a computed base as a select with a negative signed base, which
Verilator 5.046 reads wrongly; the sign-off mutant check simulates that form. The RTL therefore
writes such selects with constant bases under an index compare (proved equal by Yosys).


## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | top-level testbench (twelve runs) and the four-state bench |
| `tests/` | case generator, generated cases (`tests/cases/`), floating-point unit tests, the survivors' proofs |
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
| `make egu_bank-final`, `make egu_engine-final`, `make egu-final` | clock tree, routing, the SLVT-swap ECO, the ECO with routing (buffers and repair on the extracted routed database), fill, extraction and GDS of a level; the top first writes the partitions' abstracts |
| `make signoff` | every level of the frozen design and of both revisions to GDS with their hand-off views, `signoff run` on each (a revision's in its copy), the own scripts, the revisions' cell counts and the scan shift simulations of every level |
| `make signoff-checks` | the own scripts alone, on what is built |
| `make views`, `make LEVEL-views` | the hand-off views of the levels into `build/views/LEVEL/` (the integration notes, "Hand-off views") |
| `bash scripts/scan_shift.sh LEVEL` | flushes every scan chain of a level's final netlist |
| `make model` | the protocol models (outside CI, about six minutes) |
| `make model RESERVE=2` | the protocol models with the admission reserve of the first late change |
| `make model-selftest` | the reference model's self-test, for revisions 0, 1 and 2 |
| `make fp-test` | the floating-point unit tests |
| `make proofs` | the proofs that five surviving mutants (two in the adder, two in the row table and one in a port queue) change no output and that revision 1's admission equals the frozen serial form, each beside a change that must show (`tests/proofs/`, SAT and reachability, about 50 s) |
| `python3 tests/gen_cases.py` | regenerates the testbench cases |
| `signoff run signoff/egu_bank.toml --only lock,design,bench` | sign-off checks on one level |

`make` stages rerun only when the content of their inputs changes. Build output goes to
`build/`, which is not part of the repository.
