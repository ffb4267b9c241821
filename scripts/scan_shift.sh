#!/usr/bin/env bash
# usage: scripts/scan_shift.sh LEVEL [NETLIST]
#   LEVEL is egu_bank, egu_engine or egu; NETLIST defaults to build/LEVEL/final.v
#   SCAN_REPORT names the chain report (build/LEVEL/reports/scan_chains.txt); at the top,
#   BANK_NETLIST and ENGINE_NETLIST name the partitions (build/PARTITION/final.v);
#   SCAN_SIMULATOR is verilator (default) or icarus
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scripts/scan_shift.sh LEVEL [NETLIST]}
netlist=${2:-build/$level/final.v}
report=${SCAN_REPORT:-build/$level/reports/scan_chains.txt}
work=${SCAN_WORK:-build/scan_shift/$level}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

case $level in
  egu_bank|egu_engine) netlists=("$netlist") ;;
  egu) netlists=("$netlist" "${BANK_NETLIST:-build/egu_bank/final.v}" "${ENGINE_NETLIST:-build/egu_engine/final.v}") ;;
  *) echo "scan_shift: FAIL unknown level $level"; exit 1 ;;
esac

# kit models, read in place
models=(tb/scan_cells.v models/fakeregfile_128x64.v models/fakeram_256x64.v "$cells/empty.v")
for group in AO INVBUF OA SIMPLE; do
  models+=("$cells/asap7sc7p5t_${group}_RVT_TT_201020.v")
done
for file in "${netlists[@]}" "${models[@]}" "$report"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: FAIL $file is missing"
    exit 1
  fi
done

# chain lengths as stitched
plusargs=()
while read -r chain clock length rest; do
  plusargs+=("+length$chain=$length")
done < <(grep -E '^[0-9]+ +[a-z_]+ +[0-9]+ ' "$report")

# the kit has behavioural models for RVT only, and the three flavours share their functions
mkdir -p "$work"
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /g' "${netlists[@]}" > "$work/netlist.v"

start=$SECONDS
case ${SCAN_SIMULATOR:-verilator} in
  verilator)
    verilator --binary -j 4 --top-module scan_shift_tb -GLEVEL="\"$level\"" -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN --Mdir "$work/verilator" -o scan_shift \
      tb/scan_shift_tb.sv "${models[@]}" "$work/netlist.v" > "$work/compile.log" 2>&1 || compile_failed=1
    simulation=("$work/verilator/scan_shift")
    ;;
  icarus)
    iverilog -g2012 -s scan_shift_tb -P "scan_shift_tb.LEVEL=\"$level\"" -o "$work/scan_shift.vvp" \
      tb/scan_shift_tb.sv "${models[@]}" "$work/netlist.v" > "$work/compile.log" 2>&1 || compile_failed=1
    simulation=(vvp -n "$work/scan_shift.vvp")
    ;;
  *)
    echo "scan_shift: FAIL unknown simulator $SCAN_SIMULATOR"
    exit 1
    ;;
esac
if [ -n "${compile_failed:-}" ]; then
  grep -i 'error' "$work/compile.log" | head -20 || true
  echo "scan_shift: FAIL netlist does not compile ($work/compile.log)"
  exit 1
fi
"${simulation[@]}" "${plusargs[@]}" > "$work/simulation.log" 2>&1 || true
grep '^scan_shift:' "$work/simulation.log" || true
echo "scan_shift: $level, $(( SECONDS - start )) s"

if ! grep -q '^scan_shift: [0-9]* cycles of [0-9]* chains, 0 failed' "$work/simulation.log"; then
  exit 1
fi
