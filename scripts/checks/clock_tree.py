import argparse
from pathlib import Path

from checklib import CannotRun, need, run_check

parser = argparse.ArgumentParser(description="clock insertion and skew over all levels at SS, from flat_timing's session")
parser.add_argument("--session", default="build/checks/work/flat_timing/ss")
parser.add_argument("--insertion", type=float, default=600.0, help="ps")
parser.add_argument("--skew", type=float, default=100.0, help="ps")
parser.add_argument("--results", default="build/checks")
arguments = parser.parse_args()


def body(check):
    folder = Path(arguments.session)
    figures = dict(line.split("\t") for line in need(folder / "figures.tsv").read_text().splitlines())
    if figures.get("corner") != "ss" or figures.get("complete") != "1":
        raise CannotRun(f"{folder} holds no finished session at SS")
    if int(figures.get("annotated_parasitics", 0)) == 0:
        check.bound("parasitics", "not read", False, "every level's SPEF")
    sinks = {}
    unclocked = []
    for line in need(folder / "clock_sinks.tsv").read_text().splitlines():
        pin, clock, late, early = line.split("\t")
        if clock == "-":
            unclocked.append(pin)
            continue
        sinks.setdefault(clock, []).append((float(late), float(early), pin))
    if int(figures.get("clock_sinks", -1)) != len({pin for entries in sinks.values() for *_, pin in entries}) + len(unclocked):
        raise CannotRun(f"{folder}/clock_sinks.tsv does not hold every sink the session counted")
    check.say("sinks: every edge-triggered flop's clock pin and every SRAM clock pin; late arrival at SS")
    check.bound("sinks that no clock reaches", len(unclocked), not unclocked, "none")
    for pin in unclocked[:5]:
        check.say(f"    {pin}")
    for clock, entries in sorted(sinks.items()):
        latest = max(entries)
        earliest = min(entries)
        check.say(f"{clock}: {len(entries)} sinks, latest {latest[2]}, earliest {earliest[2]}")
        check.bound(f"{clock}: insertion, latest sink", f"{latest[0]:.1f} ps", latest[0] <= arguments.insertion,
                    f"at most {arguments.insertion:g} ps")
        skew = latest[0] - earliest[0]
        check.bound(f"{clock}: skew, latest less earliest sink", f"{skew:.1f} ps", skew <= arguments.skew,
                    f"at most {arguments.skew:g} ps")
    clock = None
    for line in need(folder / "clock_skew.txt").read_text().splitlines():
        words = line.split()
        if words[:1] == ["Clock"]:
            clock = words[1]
        elif words[-2:] == ["setup", "skew"] and clock:
            check.say(f"{clock}: worst skew between a launching and a capturing sink, as the timer gives it: {words[0]} ps")


run_check("clock_tree", arguments.results, body)
