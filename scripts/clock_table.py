#!/usr/bin/env python3
"""One table of the clock report from the rows that scripts/clock_report.tcl wrote for each corner, with each macro
clock pin against the mean of the registers, and each clock's mean insertion delay against a reference
(--reference CLOCK:CORNER:PS, --tolerance PS), which fails the report when it moves further."""

import argparse
import csv
import sys

TAGS = {"slow": "SS", "fast": "FF", "typical": "TT"}


def fail(message):
    print(f"clock table: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="CORNER.tsv from scripts/clock_report.tcl")
    parser.add_argument("--reference", action="append", default=[], metavar="CLOCK:CORNER:PS",
                        help="mean insertion delay of all the clock's sinks that the layout must hold")
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps either side of each reference")
    args = parser.parse_args()
    corners = []
    table = {}
    for path in args.tables:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            fail(f"{path} has no rows")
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
    macros = []
    for (interface, clock), by_corner in table.items():
        if interface.startswith("macro "):
            macros.append((interface[len("macro "):], clock, by_corner))
            continue
        counts = {row["registers"] for row in by_corner.values()}
        if len(counts) != 1 or set(by_corner) != set(corners):
            fail(f"{interface} {clock}: registers {sorted(counts)} at corners {sorted(by_corner)}")
        line = f"{interface:<15} {clock:<9} {counts.pop():>9}"
        for corner in corners:
            row = by_corner[corner]
            whole = table.get(("all sinks", clock), {}).get(corner)
            if whole is None:
                fail(f"no row of all sinks of {clock} at {corner}")
            off = max(abs(float(row["min_ps"]) - float(whole["mean_ps"])), abs(float(row["max_ps"]) - float(whole["mean_ps"])))
            spread = f"{float(row['min_ps']):.1f} / {float(row['mean_ps']):.1f} / {float(row['max_ps']):.1f}"
            line += f"  {spread:>36} {float(row['skew_ps']):>8.1f} {off:>11.1f}"
        print(line)

    if macros:
        print()
        print("macro clock pins: arrival (ps), its difference from the mean of the clock's registers, and slew (ps)")
        header = f"{'pin':<48}"
        for corner in corners:
            tag = TAGS.get(corner, corner)
            header += f"  {tag + ' arrival':>11} {tag + ' - registers':>14} {tag + ' slew':>8}"
        print(header)
        for pin, clock, by_corner in sorted(macros):
            if set(by_corner) != set(corners):
                fail(f"macro pin {pin}: corners {sorted(by_corner)}")
            line = f"{pin:<48}"
            for corner in corners:
                registers = table.get(("registers", clock), {}).get(corner)
                if registers is None:
                    fail(f"no row of the registers of {clock} at {corner}")
                arrival = float(by_corner[corner]["mean_ps"])
                line += (f"  {arrival:>11.1f} {arrival - float(registers['mean_ps']):>+14.1f} "
                         f"{float(by_corner[corner]['slew_ps']):>8.1f}")
            print(line)

    failed = 0
    for reference in args.reference:
        try:
            clock, corner, value = reference.split(":")
            value = float(value)
        except ValueError:
            fail(f"cannot read the reference '{reference}'")
        row = table.get(("all sinks", clock), {}).get(corner)
        if row is None:
            fail(f"no row of all sinks of {clock} at {corner} for the reference {reference}")
        mean = float(row["mean_ps"])
        verdict = "holds" if abs(mean - value) <= args.tolerance else "FAIL"
        failed += verdict == "FAIL"
        print(f"clock report: {clock} {TAGS.get(corner, corner)} mean insertion {mean:.1f} ps against {value:.1f} ps "
              f"({mean - value:+.1f}, within {args.tolerance:.0f}): {verdict}")
    if failed:
        fail(f"{failed} mean insertion delays moved more than {args.tolerance:.0f} ps")


if __name__ == "__main__":
    main()
