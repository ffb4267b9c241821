#!/bin/bash
# runs sign-off on every level and the own checks (all), or the own checks alone (checks), each on
# whatever the others left, and ends with a summary that fails if any step failed
set -uo pipefail
cd "$(dirname "$0")/../.."
results=build/checks
mkdir -p "$results"
threads=${NUM_THREADS:-4}
summary=()
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  "$@" 2>&1 | tee "$results/$name.log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -v '^\s*$' "$results/$name.log" | tail -n 1)
  # signoff exits 0 on OPEN and PARTIAL too, so a sign-off step (signoff-*) passes only when its
  # last line is SIGNOFF PASS
  if [ "$status" -ne 0 ] || { [[ $name == signoff-* ]] && ! [[ $verdict =~ ^SIGNOFF\ PASS( |$) ]]; }; then
    failed=$((failed + 1))
    summary+=("$(printf '%-20s FAIL  %s' "$name" "$verdict")")
  else
    summary+=("$(printf '%-20s ok    %s' "$name" "$verdict")")
  fi
}

if [ "${1:-checks}" = all ]; then
  # the committed bump sites must be those of the built grid
  step bump_sites bash -c "env DATABASE=build/egu/5_pdn.odb OUTPUT=$results/egu.power.toml \
    openroad -no_init -exit scripts/bump_sites.tcl > $results/bump_sites.openroad.log 2>&1 && \
    diff signoff/egu.power.toml $results/egu.power.toml && echo 'bump sites as committed'"
  for level in egu_bank egu_engine egu; do
    step "signoff-$level" signoff run "signoff/$level.toml" --out "build/signoff/$level" -j "$threads"
  done
  # each late change in its copy, whose paths count from the copy's root (eco/README.rst): the
  # bank, then the top that reads its report, the cells both add, and every chain flushed
  for rev in 1 2; do
    for level in egu_bank egu; do
      step "signoff-rev$rev-$level" bash -c "cd build/eco/rev$rev && signoff run eco/rev$rev/signoff/$level.toml --out build/signoff/$level -j $threads"
    done
    step "eco_cells-rev$rev" python3 scripts/checks/eco_cells.py --revision "$rev"
    revision=build/eco/rev$rev/build
    step "scan_shift-rev$rev-egu_bank" env SCAN_REPORT=$revision/egu_bank/reports/scan_chains.txt \
      SCAN_WORK=build/scan_shift/rev$rev/egu_bank bash scripts/scan_shift.sh egu_bank $revision/egu_bank/final.v
    step "scan_shift-rev$rev-egu" env SCAN_REPORT=$revision/egu/reports/scan_chains.txt \
      SCAN_WORK=build/scan_shift/rev$rev/egu BANK_NETLIST=$revision/egu_bank/final.v \
      bash scripts/scan_shift.sh egu $revision/egu/final.v
  done
fi

# the clock tree is judged in the SS session of the flat timing
step flat_timing python3 scripts/checks/flat_timing.py
step clock_tree python3 scripts/checks/clock_tree.py
step placed_cells python3 scripts/checks/placed_cells.py
step slvt_share python3 scripts/checks/slvt_share.py
step outline_pins python3 scripts/checks/outline_pins.py
step start_utilization python3 scripts/checks/start_utilization.py
step channels python3 scripts/checks/channels.py
step ir_drop_sum python3 scripts/checks/ir_drop_sum.py

# every chain of every level flushed, and the flush seen to fail on swapped links
for level in egu_bank egu_engine egu; do
  step scan_shift_$level bash scripts/scan_shift.sh $level
done
step scan_shift_selftest bash scripts/scan_shift_selftest.sh

echo "== summary"
printf '%s\n' "${summary[@]}" | tee "$results/summary.txt"
echo "signoff: $((${#summary[@]} - failed)) passed, $failed failed" | tee -a "$results/summary.txt"
[ "$failed" -eq 0 ]
