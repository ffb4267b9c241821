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

LAYOUT_PICTURE

## Targets and results

RESULTS_TABLE

## Status

STATUS_TEXT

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
| `make model` | the protocol models (outside CI, about six minutes) |
| `make fp-test` | the floating-point unit tests |
| `python3 tests/gen_cases.py` | regenerates the testbench cases |
| `signoff run signoff/egu_bank.toml --only lock,design,bench` | sign-off checks on one level |

`make` stages rerun only when the content of their inputs changes. Build output goes to
`build/`, which is not part of the repository.
