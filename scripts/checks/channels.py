import argparse

from checklib import CannotRun, run_check, survey

parser = argparse.ArgumentParser(description="channels between the partitions at the top")
parser.add_argument("--top", default="build/egu/final.odb")
parser.add_argument("--limit", type=float, default=12.0, help="um")
parser.add_argument("--results", default="build/checks")
arguments = parser.parse_args()

PARTITIONS = ("egu_bank", "egu_engine")


def body(check):
    rows = survey(arguments.top, f"{arguments.results}/work/channels")
    blocks = sorted(([row[1]] + [float(value) for value in row[4:8]] for row in rows
                     if row[0] == "macro" and row[2] in PARTITIONS), key=lambda block: block[1])
    if len(blocks) != 5:
        raise CannotRun(f"the top has {len(blocks)} partitions, not 5")
    for west, east in zip(blocks, blocks[1:]):
        channel = east[1] - west[3]
        beside = min(west[4], east[4]) - max(west[2], east[2])
        label = f"channel {west[0]} to {east[0]}"
        if beside <= 0:
            check.bound(label, "not side by side", False, "facing edges")
            continue
        check.bound(label, f"{channel:.3f} um", 0 <= channel <= arguments.limit + 1e-3,
                    f"0 to {arguments.limit:g} um")


run_check("channels", arguments.results, body)
