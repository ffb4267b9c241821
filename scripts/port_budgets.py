"""Partition port budgets from flat timing: the external delay each partition pin sees at the top.

Reads port_pins.tsv of the flat-timing sessions at SS and FF (scripts/checks/flat_timing.tcl)
and prints, for every port group of the partitions' constraints, the worst external delay that
the top gives: for an input the arrival at the partition's loads less the partition's mean clock
arrival, for an output the time the top needs after the pin. With --margins it adds the setup
and hold margins and prints the budgets.
"""
import argparse
import csv
import fnmatch
import math
from pathlib import Path

PERIOD = 1111.0
SETUP_UNCERTAINTY = 33.0
HOLD_UNCERTAINTY = 8.0

# port groups as in constraints/egu_bank.func.sdc and constraints/egu_engine.func.sdc
GROUPS = {
    "egu_bank": [
        ("in_valid* in_flit*", "input"), ("in_credit*", "output"),
        ("out_take out_pull done_valid done_slot*", "input"),
        ("out_req out_hdr* out_valid out_data*", "output"),
        ("rst_n", "input"), ("spare_in*", "input"), ("spare_out*", "output"),
    ],
    "egu_engine": [
        ("bank?_req bank?_hdr* bank?_valid bank?_data*", "input"),
        ("bank?_take bank?_pull bank?_done_valid bank?_done_slot*", "output"),
        ("mem_req_ready mem_rsp_valid mem_rsp_data* mem_wr_ready mem_wr_sent", "input"),
        ("mem_req_valid mem_req_row* mem_req_dims* mem_req_state mem_rsp_ready", "output"),
        ("mem_wr_valid mem_wr_row* mem_wr_beat* mem_wr_data* mem_wr_last", "output"),
        ("bcast_ready bcast_sent", "input"), ("bcast_valid bcast_flit*", "output"),
        ("cfg_*", "input"), ("rst_n", "input"), ("spare_in*", "input"), ("spare_out*", "output"),
    ],
}
LEVEL = {"u_bank0": "egu_bank", "u_bank1": "egu_bank", "u_bank2": "egu_bank", "u_bank3": "egu_bank",
         "u_engine": "egu_engine"}


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e29 else None


def read(path):
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows:
        raise SystemExit(f"{path}: no port rows")
    return rows


def external(row, side):
    """The external delay of one pin at one corner, or None where no path is timed."""
    mean = float(row["clock_mean_ps"])
    if row["direction"] == "input":
        arrivals = [number(row[f"arrival_{side}_{edge}"]) for edge in ("rise", "fall")]
        arrivals = [value for value in arrivals if value is not None]
        if not arrivals:
            return None
        return (max(arrivals) if side == "max" else min(arrivals)) - mean
    required = []
    for edge in ("rise", "fall"):
        arrival = number(row[f"arrival_{side}_{edge}"])
        slack = number(row[f"slack_{side}_{edge}"])
        if arrival is not None and slack is not None:
            required.append(arrival + slack if side == "max" else arrival - slack)
    if not required:
        return None
    if side == "max":
        return PERIOD + mean - SETUP_UNCERTAINTY - min(required)
    return mean + HOLD_UNCERTAINTY - max(required)


def group_of(level, port, direction):
    base = port.split("[")[0]
    for patterns, group_direction in GROUPS[level]:
        if group_direction == direction and any(fnmatch.fnmatchcase(base, p) or fnmatch.fnmatchcase(port, p)
                                                for p in patterns.split()):
            return patterns
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="flat-timing work folder holding ss/ and ff/")
    parser.add_argument("--margins", nargs=2, type=float, metavar=("SETUP", "HOLD"),
                        help="margins in ps added to the measured figures")
    arguments = parser.parse_args()
    slow = read(Path(arguments.folder) / "ss" / "port_pins.tsv")
    fast = read(Path(arguments.folder) / "ff" / "port_pins.tsv")
    worst = {}
    for rows, side, pick in ((slow, "max", max), (fast, "min", min)):
        for row in rows:
            level = LEVEL[row["instance"]]
            group = group_of(level, row["port"], row["direction"])
            if group is None:
                continue
            value = external(row, side)
            if value is None:
                continue
            key = (level, group, row["direction"], side)
            if key not in worst or pick(value, worst[key][0]) == value and value != worst[key][0]:
                worst[key] = (value, f"{row['instance']}/{row['port']}")
    print("level\tports\tdirection\tside\tmeasured_ps\tworst pin\tbudget_ps")
    for level in GROUPS:
        for patterns, direction in GROUPS[level]:
            for side in ("max", "min"):
                entry = worst.get((level, patterns, direction, side))
                if entry is None:
                    print(f"{level}\t{patterns}\t{direction}\t{side}\tuntimed\t-\t-")
                    continue
                value, pin = entry
                budget = "-"
                if arguments.margins:
                    setup, hold = arguments.margins
                    budget = (f"{math.ceil((value + setup) / 10) * 10:.0f}" if side == "max"
                              else f"{math.floor((value - hold) / 10) * 10:.0f}")
                print(f"{level}\t{patterns}\t{direction}\t{side}\t{value:.1f}\t{pin}\t{budget}")


if __name__ == "__main__":
    main()
