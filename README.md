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

Figures name the run that made them (records in `runs/`). Runs 47 and 48 measured the top on
the new receivers only in copies, to their global route (see Status). Run 46 changed the link receivers
and the engine's weight queue (see Status), so the engine's and the top's layout figures below,
from runs 44 and 45, belong to the RTL before that change. The bank's RTL did not change, and run
46 repeated its figures. Other rows name their run.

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

Run 41 rebuilt every level from the RTL with the committed scripts, and added an ECO stage on
the routed database (`flow/eco_route.tcl`): with the case on `scan_en` lifted it buffers the
nets over 288 ps of slew, repairs setup and hold with 5 ps of margin on the extracted
parasitics, legalizes only the new cells and routes only the nets it touched. Runs 42 to 44
added clock leaf moves, padded legalization out of the macro pin bands, marker rounds, edits of
the bank's and the top's own, and up to two routed rounds on the extraction of the routed result
(setup by sizes, hold by endpoint buffers, and the top's port registers measured again).

Run 45 rebuilt every level from the committed files on a new machine, each level at its pinned
thread count (5 for the partitions, 8 for the top; `flow/flow.mk`). The bank and the engine
repeated run 44 to the figure and are both **SIGNOFF PASS** again (bank setup +6.3 ps, hold
+4.7 ps; engine setup +5.2 ps, hold +5.0 ps; `runs/signoff.csv` unchanged). The top was rebuilt
from synthesis and its floorplan on those partitions' views, so its database now holds the
bank's current LEF. Its detailed route ended with no marker (global route: 152 overflow, 729 hold
buffers in about an hour); its ECO stage with routing left 930 markers after its first route,
in the north strip, and its marker rounds were still running when the run was recorded. The
top is therefore **not signed off** in run 45, and the own checks that read it (flat timing,
clock tree, placed cells, summed IR) were not run on it.

Run 46 (`runs/46_credit_loop_and_weight_queue.rst`) mended two rate defects. A link or local
receiver now offers a flit that finds its entries empty to the router from the pin register and
drives its credit from that cycle's pop, so a port carries a flit a cycle with a partner that
adds one register each way (130 cycles for 128 flits; 194 before). The engine's weight queue
holds 32 beats, so the row rate holds with memory answering 60 cycles after a request (64.00
cycles a row; 78.00 before). The testbench checks both, and both revisions share the change.
Every level was started again from synthesis. The bank repeated run 45 to the figure and is
**SIGNOFF PASS** again (setup +6.3 ps, hold +4.7 ps). The
engine's ECO stage with routing left 216 routing markers that its marker rounds did not move,
after a hold repair of 476 buffers that began at -60.5 ps where the extraction of the stage's
start reads -12.9 ps, so the engine is **not signed off** on the new RTL (its
SIGNOFF PASS of runs 44 and 45 was on the RTL before the change), and the top did not reach its
floorplan in run 46. The revisions' change scripts and patches in `eco/` ran last on run 45's
databases, at commit `9143834`; they have not run on run 46's.

Run 47 (`runs/47_engine_route_session.rst`) took the engine's ECO stage with routing further. The
stage's 476 hold buffers are a true repair to its 5 ps margin on the extraction: 663 endpoints
lie under that margin at FF, and 38 of them miss zero. Run 46's figure of about 86 buffers came
from a repair that was stopped after 120 moves, and is wrong. With margins of 2 and 1 ps (129 and
74 buffers), the stage's route still stood at 97 and 60 markers. A full route of every signal net
on the guides stood at the same 216 as the incremental one. The same routed database, read in a
new openroad session, gave no violation at all, with the same wire length and vias. So the
markers belong to the stage's own session, not to the wiring. The engine's stage now routes
again in a session of its own when markers remain (`flow/route_session.tcl`), and keeps its
database only if that session reads no marker and changes no wire. That stage was still in its
marker rounds when run 47 was recorded. The engine is therefore still **not signed off** on the
new RTL.

A top built in a copy on the engine's withdrawn views reached its route fix. At its global route,
the receivers' new bypass puts a loop between the receiver and the router into one cycle. The
loop runs from a receiver's `used` count through the router's arbitration and `head_pop` back to
the receiver's entry write and the enable of an entry's clock gate, and it misses setup by
294.0 ps on the route's estimate. Run 48 takes the entry write off `head_pop` (below).

Run 48 (`runs/48_receiver_pop.rst`) keeps that loop inside the receiver. The router sends each
receiver a ready bit for each bank from its credit registers (`bank_ready`); the receiver pops
its head when the owner bank is ready, and writes every accepted flit to an entry, so that no
clock-gate enable waits for the pop (commit `21ec9a1`). A top built in a copy on the engine's
withdrawn views reached its global route at -82.5 ps of setup (TNS -0.40 ns; run 47: -294.0 ps,
-38.0 ns). Its one miss beyond 20 ps was the local port's send-register clock gate, whose enable
was still the pop, carried across the die from the south receiver. The router now loads a send
register whenever the receiver offers a head, and a bank reads the stream only with its valid
(commit `5beb5d6`). Ports, flits, credits and cycles are unchanged (bench 16 of 16,
`link_stream_cycles` 130). At that global route the top's gated trees of receivers and router
spread from about 745 to 843 ps on the route's estimate (about 40 ps on the placement's); its
hold repair added 15 buffers and stopped (RSZ-0064), and hold stood at -33.7 ps after the stage's
last route. The spread lies in long clock nets above the leaves and in balance buffers placed on
the placement's estimate (the record traces it); the tree is not changed for it yet. A second copy
at `5beb5d6` met setup after its tree's repair (-0.3 ps on the placement's estimate), but that
tree's hold repair added 4,018 buffers.

The engine's ECO stage with routing ran again in the build on the new RTL (run 48). After its
476 hold buffers, its route ended at 3,542 markers in the stage's own session, after three marker
rounds; a session of its own read 0 on the same wiring (the same wire length and wire entries), so
the stage kept its database, with setup +4.8 ps and hold -0.1 ps at FF on the stage's extraction.
Its first routed round added 33 hold buffers, and the route after it again ended with markers in
the stage, whose marker rounds run before the session of its own. That stage had not ended when
run 48 was recorded, so the engine is still **not signed off** on the new RTL, and the top was not
built on its new views.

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
