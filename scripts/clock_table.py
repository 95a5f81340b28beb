#!/usr/bin/env python3
"""One table of the clock report from the rows that scripts/clock_report.tcl wrote for each corner."""

import csv
import sys

TAGS = {"slow": "SS", "fast": "FF", "typical": "TT"}


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: clock_table.py CORNER.tsv ...")
    corners = []
    table = {}
    for path in sys.argv[1:]:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            sys.exit(f"clock table: FAIL {path} has no rows")
        for row in rows:
            if row["corner"] not in corners:
                corners.append(row["corner"])
            key = (row["interface"], row["clock"])
            table.setdefault(key, {})[row["corner"]] = row
    header = f"{'interface':<15} {'clock':<9} {'registers':>9}"
    for corner in corners:
        tag = TAGS.get(corner, corner)
        header += f"  {tag + ' insertion min / mean / max (ps)':>36} {tag + ' skew':>8} {tag + ' off mean':>11}"
    print("clock report: rising-edge arrival at the register clock pins, midway between early and late, in ps;")
    print("skew is the largest minus the smallest; off mean is the farthest from the mean of all the clock's sinks")
    print("(registers and SRAM clock pins, as the SDC's at_mean_arrival takes them), from which the port budgets count")
    print(header)
    for (interface, clock), by_corner in table.items():
        counts = {row["registers"] for row in by_corner.values()}
        if len(counts) != 1 or set(by_corner) != set(corners):
            sys.exit(f"clock table: FAIL {interface} {clock}: registers {sorted(counts)} at corners {sorted(by_corner)}")
        line = f"{interface:<15} {clock:<9} {counts.pop():>9}"
        for corner in corners:
            row = by_corner[corner]
            whole = table.get(("all sinks", clock), {}).get(corner)
            if whole is None:
                sys.exit(f"clock table: FAIL no row of all sinks of {clock} at {corner}")
            off = max(abs(float(row["min_ps"]) - float(whole["mean_ps"])), abs(float(row["max_ps"]) - float(whole["mean_ps"])))
            spread = f"{float(row['min_ps']):.1f} / {float(row['mean_ps']):.1f} / {float(row['max_ps']):.1f}"
            line += f"  {spread:>36} {float(row['skew_ps']):>8.1f} {off:>11.1f}"
        print(line)


if __name__ == "__main__":
    main()
