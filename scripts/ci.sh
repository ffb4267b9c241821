#!/bin/bash
# runs the CI checks, some side by side, and ends with one line 'ci: N passed, N failed'
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
threads=${NUM_THREADS:-4}

declare -A pids
start() {
  local name=$1
  shift
  ( "$@" ) > "$logs/$name.log" 2>&1 &
  pids[$name]=$!
}

# signoff verdicts of 'run --only' and '--early' must not be FAIL or ERROR
verdict() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  tail -n 1 "$log"
  [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' <(tail -n 1 "$log")
}

early_synth() {
  local level=$1
  make --no-print-directory NUM_THREADS=$threads $level-synth &&
    verdict "$logs/$level.early.out" signoff/$level.toml --early build/$level/1_synth.v -j 2 --out build/ci/signoff-$level-early
}

bank_place() {
  make --no-print-directory NUM_THREADS=$threads ci-place &&
    verdict "$logs/egu_bank.early.out" signoff/egu_bank.toml --early build/egu_bank/6_global_place.odb -j 2 --out build/ci/signoff-egu_bank-early &&
    env LEVEL=egu_bank DATABASE=build/egu_bank/6_global_place.odb openroad -no_init -exit -threads $threads scripts/check_floorplan.tcl
}

# each revision's bank and top in its copy, whose paths count from the copy's root
revision_bench() {
  local rev=$1
  local level=$2
  local log=$PWD/$logs/bench_rev${rev}_$level.out
  if [ "$copies" -ne 0 ]; then
    echo "no copy of revision $rev, since eco_sources failed"
    return 1
  fi
  cd build/eco/rev$rev &&
    verdict "$log" eco/rev$rev/signoff/$level.toml --only lock,design,bench,coverage,mutants -j 2 --out build/ci/signoff-$level
}

# fast checks first, in sequence; the revisions' patches must apply to the sources as they stand,
# and their copies must exist before the runs in them start
start lock signoff lock
wait ${pids[lock]}
start eco_sources bash -c 'bash eco/source.sh 1 && bash eco/source.sh 2'
wait ${pids[eco_sources]}
copies=$?
start fp make --no-print-directory fp-test
start model make --no-print-directory model-selftest
start cases bash scripts/check_cases.sh
start xcheck make --no-print-directory xcheck
start place bank_place
start early_engine early_synth egu_engine
start early_top early_synth egu

for level in egu egu_bank egu_engine; do
  start bench_$level verdict "$logs/bench_$level.out" signoff/$level.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/signoff-$level
done
for rev in 1 2; do
  for level in egu egu_bank; do
    start bench_rev${rev}_$level revision_bench $rev $level
  done
done

passed=0
failed=0
for name in "${!pids[@]}"; do
  if wait "${pids[$name]}"; then
    passed=$((passed + 1))
    echo "pass: $name"
  else
    failed=$((failed + 1))
    echo "FAIL: $name (log $logs/$name.log)"
    tail -n 20 "$logs/$name.log"
  fi
done
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
