import argparse
import fnmatch
import re

from checklib import CannotRun, database_arguments, databases, run_check, survey

parser = argparse.ArgumentParser(description="outline of the top and the pin sides of every level")
database_arguments(parser)
parser.add_argument("--ratio", type=float, nargs=2, default=(1.8, 2.2), metavar=("LOW", "HIGH"))
arguments = parser.parse_args()

# pin plan, as flow/pins.tcl places it
SIDES = {
    "egu_bank": {"north": ["in_flit*", "in_valid", "in_credit"], "east": ["out_*", "done_*"],
                 "south": ["clk", "rst_n", "spare_*", "scan_*"]},
    "egu_engine": {"west": ["bank0_*", "bank1_*"], "east": ["bank2_*", "bank3_*"], "north": ["bcast_*", "cfg_*"],
                   "south": ["mem_*", "clk", "rst_n", "spare_*", "scan_*"]},
    "egu": {"north": ["link*", "bcast_*"], "south": ["local_*", "mem_*", "clk", "rst_n"],
            "west": ["ring_*", "scan_*"]},
}

# at the top, each partition's port groups face their neighbours
FACING = {
    "u_bank0": {"in_flit*": "north", "out_*": "east"},
    "u_bank1": {"in_flit*": "north", "out_*": "east"},
    "u_bank2": {"in_flit*": "north", "out_*": "west"},
    "u_bank3": {"in_flit*": "north", "out_*": "west"},
    "u_engine": {"bank0_*": "west", "bank1_*": "west", "bank2_*": "east", "bank3_*": "east", "bcast_*": "north",
                 "mem_*": "south"},
}
ORDER = ["u_bank0", "u_bank1", "u_engine", "u_bank2", "u_bank3"]
TURNS = {"R0": {}, "MY": {"east": "west", "west": "east"}, "MX": {"north": "south", "south": "north"},
         "R180": {"east": "west", "west": "east", "north": "south", "south": "north"}}


def planned_side(level, pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    for side, patterns in SIDES[level].items():
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return side
    return None


def body(check):
    facts = {level: survey(database, f"{arguments.results}/work/outline_pins/{level}")
             for level, database in databases(arguments).items()}
    sides = {}

    # outline
    die = next(row for row in facts["egu"] if row[0] == "die")
    width = float(die[3]) - float(die[1])
    height = float(die[4]) - float(die[2])
    ratio = width / height
    low, high = arguments.ratio
    check.bound(f"top outline {width:.3f} x {height:.3f} um", f"{ratio:.3f}:1", low <= ratio <= high,
                f"{low:g}:1 to {high:g}:1")

    # pin sides
    for level, rows in facts.items():
        pins = [row for row in rows if row[0] == "pin"]
        if not pins:
            raise CannotRun(f"{level} has no signal pin")
        wrong = []
        for _, name, side, _ in pins:
            want = planned_side(level, name)
            if side != want:
                wrong.append(f"{name} on {side}, planned {want}")
            sides.setdefault(level, {})[name] = side
        check.bound(f"{level} pins off their planned side ({len(pins)} pins)", len(wrong), not wrong, "none")
        for line in wrong[:5]:
            check.say(f"    {line}")

    # partitions at the top: order and the sides their ports face
    macros = {row[1]: row for row in facts["egu"] if row[0] == "macro"}
    missing = [name for name in ORDER if name not in macros]
    if missing:
        raise CannotRun(f"the top has no partition {', '.join(missing)}")
    placed = sorted(ORDER, key=lambda name: float(macros[name][4]))
    check.bound("partitions west to east", " ".join(placed), placed == ORDER, " ".join(ORDER))
    for instance, groups in FACING.items():
        orient = macros[instance][3]
        level = macros[instance][2]
        if orient not in TURNS:
            check.bound(f"{instance} orientation", orient, False, "R0, MY, MX or R180")
            continue
        for pattern, want in groups.items():
            found = {TURNS[orient].get(side, side) for name, side in sides[level].items()
                     if fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), pattern)}
            if not found:
                raise CannotRun(f"{level} has no pin {pattern}")
            check.bound(f"{instance} ({orient}) {pattern} at the top", " ".join(sorted(found)), found == {want}, want)


run_check("outline_pins", arguments.results, body)
