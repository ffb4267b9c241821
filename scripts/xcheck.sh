#!/bin/sh
# Four-state simulation of egu from reset: no control output may be unknown once each domain is out of reset.
# An optional directory argument takes RTL files of the same names from there instead of rtl/.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
override=${1:-}
work=$root/build/tb/xcheck
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"
cd "$root" || exit 1

sources=""
for file in $(python3 -c "import json; print(' '.join(json.load(open('designs/egu.json'))['files']))"); do
  if [ -n "$override" ] && [ -f "$override/$(basename "$file")" ]; then
    sources="$sources $override/$(basename "$file")"
  else
    sources="$sources $file"
  fi
done

# modules missing from the file list are looked up by name, in the override directory first
libraries="-y rtl"
if [ -n "$override" ]; then
  libraries="-y $override $libraries"
fi

# the clock gate wrapper instantiates the kit's ICG cell, whose model needs its UDPs
if ! iverilog -g2012 -s egu_xcheck_tb -o "$work/xcheck.vvp" -Y .sv $libraries tb/egu_xcheck_tb.sv models/*.v \
    "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v $sources > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" | head -20
  echo "XCHECK FAIL: the design does not compile in Icarus"
  exit 1
fi

vvp -n "$work/xcheck.vvp" > "$work/sim.log" 2>&1
grep "^xcheck:" "$work/sim.log" | head -10
if grep -q "^XCHECK PASS" "$work/sim.log"; then
  grep "^XCHECK PASS" "$work/sim.log"
  exit 0
fi
if grep -q "^XCHECK FAIL" "$work/sim.log"; then
  grep "^XCHECK FAIL" "$work/sim.log"
else
  tail -5 "$work/sim.log"
  echo "XCHECK FAIL: the simulation ended without a verdict"
fi
exit 1
