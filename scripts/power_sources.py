#!/usr/bin/env python3
"""Print the [power] sources of a routed block: one feed point a net in every square of the bump grid,
on the net's top-layer strap nearest to the square's centre."""

import argparse
import math
import re
import sys


def straps(def_path, layer):
    """{net: [(x0, y0, x1, y1) in um]} of the straight special wires on the layer, and the die size."""
    found = {}
    net = None
    scale = 1000.0
    die = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / scale, numbers[3] / scale)
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                head = re.match(r"\s*-\s+(\S+)", line)
                if head:
                    net = head.group(1)
                wire = re.search(r"(?:NEW|ROUTED)\s+(\S+)\s+\d+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if wire and wire.group(1) == layer and net:
                    x0, y0 = float(wire.group(2)), float(wire.group(3))
                    x1 = x0 if wire.group(4) == "*" else float(wire.group(4))
                    y1 = y0 if wire.group(5) == "*" else float(wire.group(5))
                    found.setdefault(net, []).append(
                        (min(x0, x1) / scale, min(y0, y1) / scale, max(x0, x1) / scale, max(y0, y1) / scale))
    return found, die


def nearest_point(segments, x, y, inset=1.0):
    """The point of the segments nearest to (x, y), kept the inset away from a segment's ends."""
    best = None
    for x0, y0, x1, y1 in segments:
        if x1 - x0 > 2 * inset:
            x0, x1 = x0 + inset, x1 - inset
        if y1 - y0 > 2 * inset:
            y0, y1 = y0 + inset, y1 - inset
        px, py = min(max(x, x0), x1), min(max(y, y0), y1)
        distance = abs(px - x) + abs(py - y)
        if best is None or distance < best[0]:
            best = (distance, px, py)
    return best[1], best[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    found, die = straps(args.def_file, args.layer)
    if die is None:
        sys.exit(f"power_sources: no DIEAREA in {args.def_file}")
    columns = math.ceil(die[0] / args.pitch)
    rows = math.ceil(die[1] / args.pitch)
    print("[power]")
    for net in args.nets:
        if not found.get(net):
            sys.exit(f"power_sources: no {args.layer} wire on {net}")
        points = []
        for row in range(rows):
            for column in range(columns):
                x = (column * args.pitch + min((column + 1) * args.pitch, die[0])) / 2
                y = (row * args.pitch + min((row + 1) * args.pitch, die[1])) / 2
                px, py = nearest_point(found[net], x, y)
                points.append(f'["{args.layer}", {px:.3f}, {py:.3f}]')
        print(f"sources.{net} = [")
        for start in range(0, len(points), 3):
            print("    " + ", ".join(points[start:start + 3]) + ",")
        print("]")


if __name__ == "__main__":
    main()
