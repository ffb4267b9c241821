import argparse
import json
import re
from pathlib import Path

from checklib import CannotRun, need, run_check

parser = argparse.ArgumentParser(description="static IR drop of a partition and the top added, per rail")
parser.add_argument("--bank", default="build/signoff/egu_bank", help="signoff output folder")
parser.add_argument("--engine", default="build/signoff/egu_engine", help="signoff output folder")
parser.add_argument("--top", default="build/signoff/egu", help="signoff output folder")
parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
parser.add_argument("--results", default="build/checks")
arguments = parser.parse_args()

# an item of signoff's ir check: "0.83 % (at most 5), 5.8 mV at INSTANCE (X, Y)"
ITEM = re.compile(r"^(\d+(?:\.\d*)?(?:e[-+]?\d+)?) % \(at most [^)]*\), (\d+(?:\.\d*)?(?:e[-+]?\d+)?) mV at ")


def drops(folder):
    report = json.loads(need(Path(folder) / "report.json").read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        reason = "signoff left it out" if "ir" in report.get("not_run", []) else "no such check"
        raise CannotRun(f"{folder}/report.json has no ir result ({reason})")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = ITEM.match(item["text"])
        if not match:
            raise CannotRun(f"{folder}: ir item {item['name']} is not a measured drop: {item['text']}")
        stem = re.sub(r"[^\w.!-]", "_", rail)
        need(Path(folder) / "ir" / f"{stem}.voltage.csv")
        found[rail] = (float(match[1]), float(match[2]), item["text"])
    if not found:
        raise CannotRun(f"{folder}/report.json: the ir check has no drop item ({check.get('status')})")
    return found


def body(check):
    levels = {"egu_bank": drops(arguments.bank), "egu_engine": drops(arguments.engine), "egu": drops(arguments.top)}
    for level, rails in levels.items():
        for rail, (percent, millivolts, _) in sorted(rails.items()):
            check.say(f"{level:<12} {rail:<6} {percent:7.3f}%  {millivolts:7.2f} mV")
    rails = sorted(set(levels["egu"]))
    for partition in ("egu_bank", "egu_engine"):
        if set(levels[partition]) != set(rails):
            raise CannotRun(f"{partition} has rails {sorted(levels[partition])}, the top {rails}")
        for rail in rails:
            total = levels[partition][rail][0] + levels["egu"][rail][0]
            check.bound(f"{rail}: {partition} plus top", f"{total:.3f}%", total <= arguments.limit,
                        f"at most {arguments.limit:g}% of the supply")


run_check("ir_drop_sum", arguments.results, body)
