#!/bin/bash
# usage: flow/stage.sh STAMP OUTPUT -- INPUT... -- COMMAND...
# Runs COMMAND unless STAMP holds the hash of the command and the inputs' contents from a run
# that succeeded and OUTPUT still exists. File dates are not used.
set -eo pipefail
stamp=$1
output=$2
shift 3
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# one stage of a level at a time: a second make of the same level waits here, then finds the
# stage up to date
mkdir -p "$(dirname "$stamp")"
exec 9> "$(dirname "$stamp")/.lock"
flock 9

hash=$( { echo "$*"; for file in "${inputs[@]}"; do echo "== $file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "up to date: $output"
  exit 0
fi

mkdir -p "$(dirname "$stamp")/logs"
log="$(dirname "$stamp")/logs/$(basename "$stamp" .stamp).log"
rm -f "$stamp"
echo "running: $output (log $log)"
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "failed: $output"
  exit 1
fi
echo "$hash" > "$stamp"
