import argparse

from checklib import COPIES, counted_cells, database_arguments, databases, run_check, survey

parser = argparse.ArgumentParser(description="share of SLVT cells per level and over all levels")
database_arguments(parser)
parser.add_argument("--limit", type=float, default=32.0, help="percent of cells")
arguments = parser.parse_args()


def body(check):
    check.say("SLVT cells (*_ASAP7_75t_SL) among the placed standard cells; fill, taps and macros left out")
    slvt_total = 0
    cells_total = 0
    for level, database in databases(arguments).items():
        cells = counted_cells(survey(database, f"{arguments.results}/work/slvt_share/{level}"))
        count = sum(placed for placed, _ in cells.values())
        slvt = sum(placed for name, (placed, _) in cells.items() if name.endswith("_ASAP7_75t_SL"))
        share = 100 * slvt / count
        check.bound(f"{level} SLVT share ({slvt} of {count})", f"{share:.2f}%", share <= arguments.limit,
                    f"at most {arguments.limit:g}%")
        slvt_total += slvt * COPIES[level]
        cells_total += count * COPIES[level]
    share = 100 * slvt_total / cells_total
    check.bound(f"all levels, by copies ({slvt_total} of {cells_total})", f"{share:.2f}%",
                share <= arguments.limit, f"at most {arguments.limit:g}%")


run_check("slvt_share", arguments.results, body)
