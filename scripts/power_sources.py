#!/usr/bin/env python3
"""Print the [power] sources of a routed block: a bump of each net in every square of the bump grid, on the
net's top-layer strap nearest to the square's centre, fed at points along every strap of the net under its pad."""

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


def pad_centre(segments, x, y, pad):
    """Centre of a pad near (x, y) over two straps of the net where they lie closer than the pad's size."""
    vertical = sum(y1 - y0 for x0, y0, x1, y1 in segments) >= sum(x1 - x0 for x0, y0, x1, y1 in segments)
    across = sorted({(x0 + x1) / 2 if vertical else (y0 + y1) / 2 for x0, y0, x1, y1 in segments})
    at = x if vertical else y
    below = [value for value in across if value <= at]
    above = [value for value in across if value > at]
    if below and above and above[0] - below[-1] <= pad - 2.0:
        middle = (below[-1] + above[0]) / 2
        return (middle, y) if vertical else (x, middle)
    return nearest_point(segments, x, y)


def under_pad(segments, x, y, pad, step, inset=1.0):
    """Feed points on every segment that a pad centred at (x, y) covers, one every step along it."""
    half = pad / 2
    count = max(1, int(pad / step))
    offsets = [(index + 0.5) * pad / count - half for index in range(count)]
    points = set()
    for x0, y0, x1, y1 in segments:
        vertical = (y1 - y0) >= (x1 - x0)
        middle = (x0 + x1) / 2 if vertical else (y0 + y1) / 2
        if abs(middle - (x if vertical else y)) > half:
            continue
        low, high = (y0, y1) if vertical else (x0, x1)
        for offset in offsets:
            along = (y if vertical else x) + offset
            if low + inset <= along <= high - inset:
                points.add((middle, along) if vertical else (along, middle))
    return sorted(points) or [(x, y)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--pad", type=float, default=16.0,
                        help="bump pad size in um; every strap of the net under the pad gets feed points")
    parser.add_argument("--step", type=float, default=5.0, help="spacing of the feed points along a strap")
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
                px, py = pad_centre(found[net], x, y, args.pad)
                for qx, qy in under_pad(found[net], px, py, args.pad, args.step):
                    points.append(f'["{args.layer}", {qx:.3f}, {qy:.3f}]')
        print(f"sources.{net} = [")
        for start in range(0, len(points), 3):
            print("    " + ", ".join(points[start:start + 3]) + ",")
        print("]")


if __name__ == "__main__":
    main()
