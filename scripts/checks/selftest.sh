#!/bin/bash
# feeds every own check a bad input and passes only when each one fails on it; the cheap checks also
# get a good input, which must pass, so that a check that always fails shows too
set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/checks/selftest
rm -rf "$work"
mkdir -p "$work"
results=$work/results
passed=0
failed=0

expect() {
  local want=$1 name=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$work/$name.log")
  if { [ "$want" = fail ] && [ "$status" -ne 0 ] && [[ "$verdict" == *": FAIL"* ]]; } ||
     { [ "$want" = pass ] && [ "$status" -eq 0 ] && [[ "$verdict" == *": PASS" ]]; }; then
    passed=$((passed + 1))
    printf '%-34s ok    (expected %s) %s\n' "$name" "$want" "$verdict"
  else
    failed=$((failed + 1))
    printf '%-34s WRONG (expected %s, exit %s) %s\n' "$name" "$want" "$status" "$verdict"
  fi
}

# the latest database of each level, read in place and copied before any change
latest() {
  for stage in final 10_cts 8_repair; do
    if [ -f "build/$1/$stage.odb" ]; then
      echo "build/$1/$stage.odb"
      return
    fi
  done
  echo "build/$1/final.odb"
}
bank=$(latest egu_bank)
engine=$(latest egu_engine)
top=$(latest egu)
echo "databases: $bank $engine $top"

# doctored databases: cells of the bank unplaced, every bank cell made SLVT, the top's die cut to
# 2.66:1, and bank 1 moved 2 um west, which widens its channel to the engine
cat > "$work/doctor.tcl" <<EOF
read_db $bank
set block [ord::get_db_block]
set moved {}
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] getType] eq "CORE" && [llength \$moved] < 100} {
    \$inst setPlacementStatus NONE
    lappend moved \$inst
  }
}
write_db $work/bank_unplaced.odb
foreach inst \$moved {
  \$inst setPlacementStatus PLACED
}
foreach inst [\$block getInsts] {
  set name [[\$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]\$} \$name _ASAP7_75t_SL slvt]} {
    set master [[ord::get_db] findMaster \$slvt]
    if {\$master ne "NULL"} {
      \$inst swapMaster \$master
    }
  }
}
write_db $work/bank_slvt.odb
EOF
cat > "$work/doctor_top.tcl" <<EOF
read_db $top
set block [ord::get_db_block]
set die [\$block getDieArea]
\$block setDieArea [odb::Rect cut [\$die xMin] [\$die yMin] [\$die xMax] [expr {[\$die yMin] + 180000}]]
write_db $work/top_outline.odb
\$block setDieArea \$die
set bank [\$block findInst u_bank1]
set place [\$bank getLocation]
\$bank setPlacementStatus PLACED
\$bank setLocation [expr {[lindex \$place 0] - 2000}] [lindex \$place 1]
write_db $work/top_channel.odb
EOF
for script in doctor doctor_top; do
  if ! openroad -no_init -exit -threads 1 "$work/$script.tcl" > "$work/$script.log" 2>&1; then
    failed=$((failed + 1))
    echo "$script.tcl failed; see $work/$script.log"
  fi
done
for database in bank_unplaced bank_slvt top_outline top_channel; do
  if [ ! -s "$work/$database.odb" ]; then
    failed=$((failed + 1))
    echo "no doctored $database.odb, so its check fails for another reason"
  fi
done

expect fail placed_cells_unplaced python3 scripts/checks/placed_cells.py --bank $work/bank_unplaced.odb \
  --engine "$engine" --top "$top" --planned-bank 1000000 --planned-engine 1000000 --planned-top 1000000 \
  --tolerance 100 --results $results
expect fail placed_cells_over_plan python3 scripts/checks/placed_cells.py --bank "$bank" \
  --engine "$engine" --top "$top" --planned-bank 1000 --results $results
expect fail placed_cells_missing python3 scripts/checks/placed_cells.py --bank $work/none.odb \
  --engine "$engine" --top "$top" --results $results
expect fail slvt_share_all_slvt python3 scripts/checks/slvt_share.py --bank $work/bank_slvt.odb \
  --engine "$engine" --top "$top" --results $results
expect fail outline_pins_die python3 scripts/checks/outline_pins.py --bank "$bank" --engine "$engine" \
  --top $work/top_outline.odb --results $results
expect fail channels_moved python3 scripts/checks/channels.py --top $work/top_channel.odb --limit 13 \
  --results $results
expect fail channels_missing python3 scripts/checks/channels.py --top $work/none.odb --results $results

# floorplan reports: a utilization off target, and a report without the line
sed 's/start utilization [0-9.]*%/start utilization 40.0%/' build/egu_bank/reports/floorplan.txt > $work/floorplan_low.txt
grep -v 'start utilization' build/egu_engine/reports/floorplan.txt > $work/floorplan_cut.txt
printf 'die 1 x 1 um, core 1 um2, start utilization 46.2%%\n' > $work/floorplan_bank.txt
printf 'die 1 x 1 um, core 1 um2, start utilization 47.6%%\n' > $work/floorplan_engine.txt
expect pass start_utilization_good python3 scripts/checks/start_utilization.py --bank $work/floorplan_bank.txt \
  --engine $work/floorplan_engine.txt --results $results
expect fail start_utilization_low python3 scripts/checks/start_utilization.py --bank $work/floorplan_low.txt \
  --engine $work/floorplan_engine.txt --results $results
expect fail start_utilization_cut python3 scripts/checks/start_utilization.py --bank $work/floorplan_bank.txt \
  --engine $work/floorplan_cut.txt --results $results

# sign-off IR results, written as its ir check writes them
ir_run() {
  local folder=$1 vdd=$2 vss=$3
  mkdir -p "$folder/ir"
  python3 - "$folder" "$vdd" "$vss" <<'EOF'
import json
import sys

folder, vdd, vss = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
items = [{"name": f"drop/{net}", "status": "pass" if share <= 5 else "fail",
          "text": f"{share:.5g} % (at most 5), {share * 7:.3g} mV at u_cell (10, 20)"}
         for net, share in (("VDD", vdd), ("VSS", vss))]
report = {"verdict": "PASS", "checks": {"ir": {"status": "pass", "items": items}}}
json.dump(report, open(f"{folder}/report.json", "w"))
for net in ("VDD", "VSS"):
    open(f"{folder}/ir/{net}.voltage.csv", "w").write("Instance,X location,Y location,Voltage\nu_cell,10,20,0.69\n")
EOF
}
ir_run $work/ir_good/bank 0.8 0.7
ir_run $work/ir_good/engine 0.9 0.6
ir_run $work/ir_good/top 1.9 1.8
ir_run $work/ir_high/top 2.3 1.8
mkdir -p $work/ir_none/top
python3 -c "import json; json.dump({'verdict': 'FAIL', 'not_run': ['ir'], 'checks': {}}, open('$work/ir_none/top/report.json', 'w'))"
expect pass ir_drop_sum_good python3 scripts/checks/ir_drop_sum.py --bank $work/ir_good/bank \
  --engine $work/ir_good/engine --top $work/ir_good/top --results $results
expect fail ir_drop_sum_high python3 scripts/checks/ir_drop_sum.py --bank $work/ir_good/bank \
  --engine $work/ir_good/engine --top $work/ir_high/top --results $results
expect fail ir_drop_sum_not_run python3 scripts/checks/ir_drop_sum.py --bank $work/ir_good/bank \
  --engine $work/ir_good/engine --top $work/ir_none/top --results $results

# a late change's cells added: 150 over the bank and the top passes, 151 does not
added() {
  mkdir -p "$1"
  python3 -c "import json; json.dump({'verdict': 'OPEN', 'not_run': [], 'figures': {'cells_added': $2}, 'checks': {}}, open('$1/report.json', 'w'))"
}
added $work/eco_good/bank 59
added $work/eco_good/top 91
added $work/eco_high/top 92
mkdir -p $work/eco_none/top
python3 -c "import json; json.dump({'verdict': 'PARTIAL', 'not_run': ['frozen'], 'figures': {}, 'checks': {}}, open('$work/eco_none/top/report.json', 'w'))"
expect pass eco_cells_good python3 scripts/checks/eco_cells.py --revision 2 --bank $work/eco_good/bank \
  --top $work/eco_good/top --results $results
expect fail eco_cells_high python3 scripts/checks/eco_cells.py --revision 2 --bank $work/eco_good/bank \
  --top $work/eco_high/top --results $results
expect fail eco_cells_not_run python3 scripts/checks/eco_cells.py --revision 2 --bank $work/eco_good/bank \
  --top $work/eco_none/top --results $results

# a flat timing session's clock sinks: one late sink breaks insertion and skew
session() {
  local folder=$1 late=$2 parasitics=$3 complete=${4:-1}
  mkdir -p "$folder"
  printf 'corner\tss\nannotated_parasitics\t%s\nclock_sinks\t3\ncomplete\t%s\n' "$parasitics" "$complete" \
    > "$folder/figures.tsv"
  printf 'u_bank0/r0/CLK\tclk\t410.0\t395.0\nu_engine/r1/CLK\tclk\t430.0\t412.0\nr2/CLK\tclk\t%s\t400.0\n' "$late" \
    > "$folder/clock_sinks.tsv"
  printf 'Clock clk\n 30.0 setup skew\n' > "$folder/clock_skew.txt"
}
session $work/clock_good 450.0 6
session $work/clock_late 720.0 6
session $work/clock_bare 450.0 0
session $work/clock_unfinished 450.0 6 0
expect pass clock_tree_good python3 scripts/checks/clock_tree.py --session $work/clock_good --results $results
expect fail clock_tree_late python3 scripts/checks/clock_tree.py --session $work/clock_late --results $results
expect fail clock_tree_no_parasitics python3 scripts/checks/clock_tree.py --session $work/clock_bare --results $results
expect fail clock_tree_unfinished python3 scripts/checks/clock_tree.py --session $work/clock_unfinished \
  --results $results
expect fail clock_tree_missing python3 scripts/checks/clock_tree.py --session $work/none --results $results

# flat timing: a level without its parasitics, and a session without them
mkdir -p $work/flat/egu/layout
echo 'module egu; endmodule' > $work/flat/egu/layout/final.v
expect fail flat_timing_no_spef python3 scripts/checks/flat_timing.py --top $work/flat/egu \
  --bank $work/flat/egu --engine $work/flat/egu --results $results
if [ -n "${SELFTEST_FLAT:-}" ]; then
  expect fail flat_timing_bare python3 scripts/checks/flat_timing.py --top "$SELFTEST_FLAT/egu" \
    --bank "$SELFTEST_FLAT/egu_bank" --engine "$SELFTEST_FLAT/egu_engine" --no-parasitics --results $results
fi

echo "selftest: $passed as expected, $failed not"
[ "$failed" -eq 0 ]
