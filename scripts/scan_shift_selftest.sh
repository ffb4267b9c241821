#!/usr/bin/env bash
# usage: scripts/scan_shift_selftest.sh [LEVEL [NETLIST]]
#   passes when scripts/scan_shift.sh rejects a copy of a partition's netlist with two scan
#   links swapped, on chains 0 and 1 only; takes SCAN_REPORT and SCAN_SIMULATOR as that does
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-egu_bank}
netlist=${2:-build/$level/final.v}
work=${SCAN_WORK:-build/scan_shift/selftest}
mkdir -p "$work"

python3 scripts/scan_swap_links.py "$netlist" "$work/$level.v"
status=0
SCAN_WORK=$work/$level scripts/scan_shift.sh "$level" "$work/$level.v" | tee "$work/$level.log" || status=$?

if [ "$status" -ne 0 ] \
  && grep -q '^scan_shift: chain 0 .* FAIL' "$work/$level.log" \
  && grep -q '^scan_shift: chain 1 .* FAIL' "$work/$level.log" \
  && grep -q '^scan_shift: chain 2 .* PASS' "$work/$level.log" \
  && grep -q '^scan_shift: chain 3 .* PASS' "$work/$level.log"; then
  echo "scan_shift_selftest: PASS, the swapped links fail chains 0 and 1"
else
  echo "scan_shift_selftest: FAIL, the netlist with swapped links was not caught as expected"
  exit 1
fi
