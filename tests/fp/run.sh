#!/bin/sh
# build and run the floating-point unit benches; usage: tests/fp/run.sh [add fma sqrt div]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
units=${*:-"add fma sqrt div"}
status=0

for unit in $units; do
  case $unit in
    add) index=0; module=egu_fp_add ;;
    fma) index=1; module=egu_fp_fma ;;
    sqrt) index=2; module=egu_fp_sqrt ;;
    div) index=3; module=egu_fp_div ;;
    *) echo "unknown unit $unit"; exit 2 ;;
  esac
  out=$root/build/fp/$unit
  mkdir -p "$out"
  echo "== $unit"
  verilator --binary --timing -j 4 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    --top-module fp_tb -GUNIT=$index -Mdir "$out/obj" -o fp_tb \
    "$root/rtl/$module.sv" "$root/tests/fp/fp_tb.sv" > "$out/build.log" 2>&1 || {
      cat "$out/build.log"; echo "$unit: build failed"; status=1; continue; }
  "$out/obj/fp_tb" +vectors="$root/tests/cases/fp/$unit.hex" || { echo "$unit: FAILED"; status=1; }
done

exit $status
