import argparse

from checklib import COPIES, CannotRun, counted_cells, database_arguments, databases, run_check, survey

parser = argparse.ArgumentParser(description="placed standard cells over all levels against the plan")
database_arguments(parser)
parser.add_argument("--planned", type=int, default=115000)
parser.add_argument("--tolerance", type=float, default=10.0, help="percent either way")
arguments = parser.parse_args()


def body(check):
    check.say("standard cells without fill, decap, taps, end caps and macros; clock, repair and tie cells count")
    total = 0
    for level, database in databases(arguments).items():
        cells = counted_cells(survey(database, f"{arguments.results}/work/placed_cells/{level}"))
        placed = sum(placed for placed, _ in cells.values())
        unplaced = sum(count - placed for placed, count in cells.values())
        check.say(f"{level:<12} {placed:>8} placed x {COPIES[level]}   ({database})")
        if unplaced:
            check.bound(f"{level} unplaced cells", unplaced, False, "none allowed")
        total += placed * COPIES[level]
    low = arguments.planned * (1 - arguments.tolerance / 100)
    high = arguments.planned * (1 + arguments.tolerance / 100)
    check.bound("placed cells over all levels", f"{total:,}", low <= total <= high,
                f"{arguments.planned:,} within {arguments.tolerance:g}% ({low:,.0f} to {high:,.0f})")


run_check("placed_cells", arguments.results, body)
