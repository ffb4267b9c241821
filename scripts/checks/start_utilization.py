import argparse
import re

from checklib import CannotRun, need, run_check

parser = argparse.ArgumentParser(description="starting utilization of the partitions")
parser.add_argument("--bank", default="build/egu_bank/reports/floorplan.txt")
parser.add_argument("--engine", default="build/egu_engine/reports/floorplan.txt")
parser.add_argument("--tolerance", type=float, default=1.0, help="percentage points either way")
parser.add_argument("--results", default="build/checks")
arguments = parser.parse_args()


def body(check):
    for level, report, target in (("egu_bank", arguments.bank, 46.0), ("egu_engine", arguments.engine, 48.0)):
        text = need(report).read_text()
        found = re.findall(r"start utilization (\d+(?:\.\d+)?)%", text)
        if len(found) != 1:
            raise CannotRun(f"{report} has {len(found)} lines of start utilization, not 1")
        value = float(found[0])
        check.bound(f"{level} start utilization", f"{value:.1f}%", abs(value - target) <= arguments.tolerance,
                    f"{target:g}% within {arguments.tolerance:g} points")


run_check("start_utilization", arguments.results, body)
