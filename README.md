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

![Placed top level: router strip in the north, four banks and the engine, port strip in the south](runs/egu_placed.png)

The placed top level (478.7 x 226.1 um): the router strip in the north, banks 0 and 1, the engine
and the mirrored banks 2 and 3 as hard partitions, and the port strip in the south. The picture
is written by `make picture` (`scripts/layout_picture.py`).

## Targets and results

Figures come from the commit that adds this table, with the runs named; timing figures are
after placement and timing repair, with ideal clocks and typical-only SRAM views, so they are
estimates until the levels are routed.

| Target (specification) | Measured | Source |
|---|---|---|
| 900 MHz core clock at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 33 ps | worst setup slack: bank -2.4 ps, engine -3.2 ps, top -5.8 ps (within 5% of the period) | run 09 in `runs/` (all levels from a clean copy) |
| hold at FF, uncertainty 8 ps | bank -6.2 ps, engine -5.2 ps, top -5.2 ps before any clock tree or hold repair | run 09 |
| one 64-dimension row every 64 cycles | `row_cycles` 64 | testbench run `workload` |
| about 115,000 placed cells | 231,428 (4 x 42,682 bank, 42,092 engine, 18,608 top) | run 09 |
| 18 SRAMs | 16 `fakeregfile_128x64` in the banks, 2 `fakeram_256x64` in the engine | RTL |
| SLVT at most 32% of cells | bank 3.0%, engine 2.9%, top 0.1% | run 09 |
| outline about 2:1, pins on their sides | 478.7 x 226.1 um, 2.12:1; links and broadcast north, memory and local south, ring and scan west | run 09, `scripts/check_floorplan.tcl` |
| start utilization 46% in banks, 48% in the engine | 47.8% and 49.4% | run 09 |
| channels between partitions at most 12 um | 12 um | top floorplan |
| port budgets, uncertainties, derates, drivers and loads | `signoff --early` passes sdc, constrained and exceptions at every level | CI |
| insertion at most 600 ps, skew 100 ps | not measured: no clock tree yet | |
| partitions to M5, top to M7; static IR drop 3% per rail | layer ranges set; not routed, IR not measured | |
| testbench: twelve runs under 40 s, coverage 90%, mutants 85% and 70% | twelve runs pass in about 3 s; coverage of lines and branches 99.7% and 99.3% (top), 100% and 100% (bank), 99.8% and 99.2% (engine); mutants caught 28/30 and 17/20 (top), 29/30 and 20/20 (bank), 30/30 and 18/20 (engine) | `signoff --only lock,design,bench,coverage,mutants` in CI |


## Status

The RTL, the reference model, the protocol models and the testbench are complete, and every
level is placed on its floorplan with setup within 6 ps at SS. The design is **not signed off**:
the partitions have been through a first clock tree and global route (runs 20 to 23), but no level
has a routed database or GDS yet, so `signoff run` has only run its function checks (`lock`,
`design`, `bench`, `coverage`, `mutants`) and its early checks on placed or synthesized
databases. The engine's detailed route stops at SRAM pins that lie off the M4 tracks, and the
bank's global route overflows along its north edge. Scan flops are not swapped in and the chains are not stitched. The placed cell count is
about twice the planned 115,000, for the reasons in the specification's "Cell count and lane
count" section. Open items with their figures are listed in `signoff/pending`.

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
| `make egu_engine-final`, `make egu_bank-final` | clock tree, routing and finish of a partition (not yet completing) |
| `make model` | the protocol models (outside CI, about six minutes) |
| `make fp-test` | the floating-point unit tests |
| `python3 tests/gen_cases.py` | regenerates the testbench cases |
| `signoff run signoff/egu_bank.toml --only lock,design,bench` | sign-off checks on one level |

`make` stages rerun only when the content of their inputs changes. Build output goes to
`build/`, which is not part of the repository.
