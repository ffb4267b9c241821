#!/bin/bash
# the committed testbench and unit-test cases equal what their generators write now
set -euo pipefail
cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

python3 tests/gen_cases.py --out "$scratch/cases"
for run in $(ls "$scratch/cases"); do
  diff -r -q "$scratch/cases/$run" "tests/cases/$run"
done
echo "cases: the bench cases equal the generator's output"
