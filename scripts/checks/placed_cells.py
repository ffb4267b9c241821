import argparse

from checklib import COPIES, CannotRun, counted_cells, database_arguments, databases, run_check, survey

# the specification's planned placed size of each level ("Cell count and lane count"); the
# requirements' estimate of about 115,000 over all levels is printed beside it
PLANNED = {"egu_bank": 49000, "egu_engine": 51000, "egu": 29000}
REQUIREMENTS = 115000

parser = argparse.ArgumentParser(description="placed standard cells of each level against the plan")
database_arguments(parser)
for level, flag in (("egu_bank", "--planned-bank"), ("egu_engine", "--planned-engine"), ("egu", "--planned-top")):
    parser.add_argument(flag, type=int, default=PLANNED[level], dest=f"planned_{level}")
parser.add_argument("--tolerance", type=float, default=10.0, help="percent either way, each level")
arguments = parser.parse_args()


def body(check):
    check.say("standard cells without fill, decap, taps, end caps and macros; clock, repair and tie cells count")
    total = 0
    planned_total = 0
    for level, database in databases(arguments).items():
        cells = counted_cells(survey(database, f"{arguments.results}/work/placed_cells/{level}"))
        placed = sum(placed for placed, _ in cells.values())
        unplaced = sum(count - placed for placed, count in cells.values())
        planned = getattr(arguments, f"planned_{level}")
        if planned <= 0:
            raise CannotRun(f"no planned size for {level}")
        check.say(f"{level:<12} {placed:>8} placed x {COPIES[level]}, planned {planned:,}   ({database})")
        if unplaced:
            check.bound(f"{level} unplaced cells", unplaced, False, "none allowed")
        low = planned * (1 - arguments.tolerance / 100)
        high = planned * (1 + arguments.tolerance / 100)
        check.bound(f"{level} placed cells", f"{placed:,}", low <= placed <= high,
                    f"{planned:,} within {arguments.tolerance:g}% ({low:,.0f} to {high:,.0f})")
        total += placed * COPIES[level]
        planned_total += planned * COPIES[level]
    check.say(f"all levels {total:,} placed, planned {planned_total:,}, requirements' estimate about {REQUIREMENTS:,}")


run_check("placed_cells", arguments.results, body)
