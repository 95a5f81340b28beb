#!/usr/bin/env python3
"""Worst static drop of a rail in each horizontal strip of the die, from the sign-off command's NET.voltage.csv."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off run's IR check")
    parser.add_argument("--supply", type=float, required=True, help="the rail's voltage at the bumps (0 for VSS)")
    parser.add_argument("--edges", type=float, nargs="+", required=True, help="y of the strip edges, um, rising")
    args = parser.parse_args()

    worst = {}
    count = 0
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            try:
                y = float(row["Y location"])
                drop = abs(float(row["Voltage"]) - args.supply)
            except (KeyError, ValueError):
                sys.exit("drop_strip: cannot read the row %s of %s" % (row, args.voltages))
            strip = sum(1 for edge in args.edges if y >= edge)
            if strip not in worst or drop > worst[strip][0]:
                worst[strip] = (drop, row["Instance"], row["X location"], row["Y location"])
            count += 1
    if not count:
        sys.exit("drop_strip: no rows in %s" % args.voltages)

    bounds = [None] + args.edges + [None]
    print("strip y (um)\tworst drop (mV)\t% of the rail\tat")
    for strip in range(len(args.edges) + 1):
        low = "%.1f" % bounds[strip] if bounds[strip] is not None else "die"
        high = "%.1f" % bounds[strip + 1] if bounds[strip + 1] is not None else "die"
        if strip not in worst:
            print("%s to %s\t-\t-\tno node" % (low, high))
            continue
        drop, instance, x, y = worst[strip]
        rail = args.supply if args.supply else 0.63
        print("%s to %s\t%.2f\t%.2f\t%s (%s, %s)" % (low, high, drop * 1000, drop / rail * 100, instance, x, y))


if __name__ == "__main__":
    main()
