#!/usr/bin/env python3
"""Global-route congestion of a report, counted by region of the floorplan: the band's west, centre and east
parts, the corridor round the keep-out and the bank field."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of global_route")
    parser.add_argument("--band-top", type=float, required=True, help="y of the band's top edge, um")
    parser.add_argument("--centre", type=float, nargs=2, required=True, metavar=("X0", "X1"),
                        help="x span of the centre region, um")
    args = parser.parse_args()

    regions = {}
    pattern = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")
    box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    congestion = None
    kind = None
    with open(args.report) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                continue
            found = pattern.search(line)
            if found:
                congestion = int(found.group(3))
                continue
            found = box.search(line)
            if not found:
                continue
            if congestion is None:
                sys.exit("congestion_regions: a box without its capacity line in %s" % args.report)
            x = (float(found.group(1)) + float(found.group(3))) / 2
            y = (float(found.group(2)) + float(found.group(4))) / 2
            if y >= args.band_top:
                region = "corridor" if args.centre[0] <= x <= args.centre[1] else "bank field"
            elif x < args.centre[0]:
                region = "band west"
            elif x <= args.centre[1]:
                region = "band centre"
            else:
                region = "band east"
            counts = regions.setdefault(region, {"edges": 0, "tracks": 0, "worst": 0, "kinds": set()})
            counts["edges"] += 1
            counts["tracks"] += congestion
            counts["worst"] = max(counts["worst"], congestion)
            counts["kinds"].add(kind)
            congestion = None

    print("region\tedges\ttracks over\tworst edge\tkinds")
    for region in ("band west", "band centre", "band east", "corridor", "bank field"):
        counts = regions.get(region, {"edges": 0, "tracks": 0, "worst": 0, "kinds": set()})
        print("%s\t%d\t%d\t%d\t%s" % (region, counts["edges"], counts["tracks"], counts["worst"],
                                      ", ".join(sorted(counts["kinds"])) or "-"))


if __name__ == "__main__":
    main()
