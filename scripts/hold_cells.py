#!/usr/bin/env python3
"""Count the cells that hold repair inserted (named hold<N>) in final DEFs, a row for each level, a column for each build."""
import argparse
import collections
import sys

from cell_census import Failure, read_components

NAME = "hold_cells"
COUNTS = ("Counted are the cells that hold repair inserted, found by their name hold<N>, whatever their "
          "master. A cell resized by later repair still counts, and delay added by synthesis or other "
          "repair does not.")


def count(path):
    components, _ = read_components(path)
    kinds = collections.Counter()
    for name, master in components.items():
        if name.startswith("hold"):
            kinds["HB" if master.startswith("HB") else "BUF" if master.startswith("BUF") else "other"] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=COUNTS)
    parser.add_argument("--columns", nargs="+", default=["hold cells"], metavar="BUILD",
                        help="one name for each DEF that --level gives")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("LEVEL", "DEF"),
                        help="a level and its final DEF in each build")
    args = parser.parse_args()

    failures = []
    rows = [["level"] + args.columns]
    for level, *paths in args.level:
        if len(paths) != len(args.columns):
            parser.error(f"--level {level} gives {len(paths)} DEFs for {len(args.columns)} columns")
        row = [level]
        for path in paths:
            try:
                kinds = count(path)
            except Failure as failure:
                failures.append(str(failure))
                row.append("no count")
                continue
            shown = [kind for kind in ("HB", "BUF", "other") if kinds[kind] or kind != "other"]
            row.append(f"{sum(kinds.values()):,} (" + ", ".join(f"{kinds[kind]:,} {kind}" for kind in shown) + ")")
        rows.append(row)

    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    for row in rows:
        print(f"{NAME}: " + "   ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"{NAME}: {COUNTS}")
    for failure in failures:
        print(f"{NAME}: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
