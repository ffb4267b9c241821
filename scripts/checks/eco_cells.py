import argparse
import json
from pathlib import Path

from checklib import CannotRun, need, run_check

parser = argparse.ArgumentParser(description="cells that a late change adds to the bank and the top together")
parser.add_argument("--revision", type=int, choices=(1, 2), required=True)
parser.add_argument("--bank", help="signoff output folder (default: the revision copy's build/signoff/egu_bank)")
parser.add_argument("--top", help="signoff output folder (default: the revision copy's build/signoff/egu)")
parser.add_argument("--limit", type=int, default=150, help="cells added, a bank counted once")
parser.add_argument("--results", default="build/checks")
arguments = parser.parse_args()

copy = Path(f"build/eco/rev{arguments.revision}")
folders = {"egu_bank": arguments.bank or copy / "build/signoff/egu_bank",
           "egu": arguments.top or copy / "build/signoff/egu"}


def cells_added(folder):
    report = json.loads(need(Path(folder) / "report.json").read_text())
    value = report.get("figures", {}).get("cells_added")
    if value is None:
        reason = "signoff left frozen out" if "frozen" in report.get("not_run", []) else "no such figure"
        raise CannotRun(f"{folder}/report.json has no cells_added ({reason})")
    return int(value)


def body(check):
    added = {level: cells_added(folder) for level, folder in folders.items()}
    for level, count in added.items():
        check.say(f"revision {arguments.revision} {level:<9} {count:6d} cells added  ({folders[level]})")
    total = sum(added.values())
    check.bound(f"revision {arguments.revision}: bank and top", total, total <= arguments.limit,
                f"at most {arguments.limit}")


run_check(f"eco_cells_rev{arguments.revision}", arguments.results, body)
