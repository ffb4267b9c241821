import argparse
import shutil
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from checklib import ROOT, CannotRun, need, run_check, tool

parser = argparse.ArgumentParser(description="flat timing of all levels: setup at SS, hold at FF")
# the flow's final netlist and SPEF by default: sign-off's exported netlist renames nets, and its
# SPEF, written with the database's names, then left 207,536 loaded drivers without parasitics
# in the flat session (run 34)
for level, flag in (("egu_bank", "--bank"), ("egu_engine", "--engine"), ("egu", "--top")):
    parser.add_argument(flag, default=f"build/{level}",
                        help="flow build folder (final.v, final.spef) or signoff output folder (layout/final.v, parasitics/CORNER.spef)")
parser.add_argument("--no-parasitics", action="store_true", help="time without SPEF; the check then fails")
parser.add_argument("--timeout", type=int, default=5400, help="seconds a corner")
parser.add_argument("--results", default="build/checks")
arguments = parser.parse_args()

INSTANCES = {"egu": [""], "egu_bank": ["u_bank0", "u_bank1", "u_bank2", "u_bank3"], "egu_engine": ["u_engine"]}
FOLDERS = {"egu": arguments.top, "egu_bank": arguments.bank, "egu_engine": arguments.engine}
KEYS = ("complete", "unannotated_drivers", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
        "boundary_setup_wns_ps", "boundary_setup_tns_ps", "boundary_setup_failing", "boundary_hold_wns_ps",
        "boundary_hold_tns_ps", "boundary_hold_failing")


def inputs(level, corner):
    # a signoff output folder gives its own views, a flow build folder its one SPEF for both corners
    folder = Path(FOLDERS[level])
    if (folder / "layout" / "final.v").is_file():
        netlist = need(folder / "layout" / "final.v")
        spef = folder / "parasitics" / f"{corner.upper()}.spef"
    elif (folder / "final.v").is_file():
        netlist = need(folder / "final.v")
        spef = folder / "final.spef"
    else:
        raise CannotRun(f"{folder} has no netlist of {level} (layout/final.v of signoff, or final.v of the flow)")
    if not arguments.no_parasitics:
        need(spef)
    return netlist, spef


def session(corner):
    out = Path(arguments.results) / "work" / "flat_timing" / corner
    netlists = []
    parasitics = []
    for level in INSTANCES:
        netlist, spef = inputs(level, corner)
        netlists.append(str(netlist))
        if not arguments.no_parasitics:
            parasitics += [f"{{{spef} {{{instance}}}}}" for instance in INSTANCES[level]]
    env = {"CHECK_CORNER": corner, "CHECK_OUT": str(out), "CHECK_NETLISTS": " ".join(netlists),
           "CHECK_PARASITICS": " ".join(parasitics), "CHECK_CLOCKS": "1" if corner == "ss" else "0"}
    log = tool(["sta", "-no_init", "-no_splash", "-exit", "scripts/checks/flat_timing.tcl"],
               out.parent / f"{corner}.log", arguments.timeout, env)
    if "flat timing done" not in log:
        raise CannotRun(f"the {corner} session did not finish; see {out.parent}/{corner}.log")
    figures = dict(line.split("\t") for line in need(ROOT / out / "figures.tsv").read_text().splitlines())
    missing = [key for key in KEYS if key not in figures]
    if missing:
        raise CannotRun(f"the {corner} session gave no {', '.join(missing)}")
    return out, figures


def body(check):
    # clock_tree reads the SS session, so nothing of an earlier run may stay behind
    for corner in ("ss", "ff"):
        shutil.rmtree(ROOT / arguments.results / "work" / "flat_timing" / corner, ignore_errors=True)
    for level in INSTANCES:
        for corner in ("ss", "ff"):
            netlist, spef = inputs(level, corner)
            check.say(f"{level:<12} {corner}  {netlist}  " + ("no parasitics" if arguments.no_parasitics else str(spef)))
    with ThreadPoolExecutor(2) as pool:
        (ss, slow), (ff, fast) = pool.map(session, ("ss", "ff"))
    check.say(f"cells in the flat netlist: {slow['cells']}, partition ports: {slow['boundary_pins']}")
    if arguments.no_parasitics:
        check.bound("parasitics", "not read", False, "every level's SPEF")
    for label, figures in (("SS", slow), ("FF", fast)):
        bare = int(figures["unannotated_drivers"])
        check.bound(f"loaded drivers without parasitics at {label}", bare, arguments.no_parasitics or bare == 0,
                    "none")
        if bare:
            check.say(f"    for example {figures['unannotated_example']}")
    for label, figures, kind in (("setup at SS", slow, "setup"), ("hold at FF", fast, "hold")):
        wns = float(figures[f"{kind}_wns_ps"])
        check.bound(f"{label}: WNS", f"{wns:.1f} ps", wns >= 0, "at least 0")
        check.say(f"{label}: TNS {float(figures[f'{kind}_tns_ps']):.1f} ps")
        boundary = float(figures[f"boundary_{kind}_wns_ps"])
        check.bound(f"{label} across a partition port: WNS", f"{boundary:.1f} ps", boundary >= 0, "at least 0")
        check.say(f"{label} across a partition port: TNS {float(figures[f'boundary_{kind}_tns_ps']):.1f} ps, "
                  f"{figures[f'boundary_{kind}_failing']} failing endpoints; worst:")
        folder = ss if kind == "setup" else ff
        for line in need(ROOT / folder / f"boundary_{kind}.txt").read_text().splitlines()[:10]:
            check.say(f"  {line}")
    check.say(f"paths: {ss}/setup_paths.txt, {ff}/hold_paths.txt, boundary_*_paths.txt beside them")


run_check("flat_timing", arguments.results, body)
