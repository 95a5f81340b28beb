#!/usr/bin/env python3
"""Write the [power] sources of the sign-off configuration from the bump map and a DEF's top-layer straps,
or check a configuration's sources against a routed DEF."""

import argparse
import math
import re
import sys

PITCH = 50.0
PAD = 16.0
SPACING = 2.0
SITES = {"VDD": 12.5, "VSS": 37.5}
STEP = 4.0
INSET = 0.5


def read_def(path, layer):
    """Straight special wires of the layer by net as (x0, y0, x1, y1, width), the die, and the layer's blockages."""
    wires = {}
    blockages = []
    net = None
    scale = 1000.0
    die = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / scale for value in numbers[:4])
            elif re.match(r"(SPECIALNETS|BLOCKAGES) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "BLOCKAGES":
                block = re.search(r"LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if block and block.group(1) == layer:
                    blockages.append(tuple(float(value) / scale for value in block.groups()[1:]))
            elif section == "SPECIALNETS":
                head = re.match(r"\s*-\s+(\S+)", line)
                if head:
                    net = head.group(1)
                wire = re.search(r"(?:NEW|ROUTED)\s+(\S+)\s+(\d+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if wire and wire.group(1) == layer and net:
                    width = float(wire.group(2)) / scale
                    x0, y0 = float(wire.group(3)), float(wire.group(4))
                    x1 = x0 if wire.group(5) == "*" else float(wire.group(5))
                    y1 = y0 if wire.group(6) == "*" else float(wire.group(6))
                    wires.setdefault(net, []).append(
                        (min(x0, x1) / scale, min(y0, y1) / scale, max(x0, x1) / scale, max(y0, y1) / scale, width))
    if die is None:
        sys.exit("power_sources: no DIEAREA in %s" % path)
    return wires, die, blockages


def clear_of(box, blockages, spacing):
    x0, y0, x1, y1 = box
    return all(x1 + spacing <= b[0] or b[2] + spacing <= x0 or y1 + spacing <= b[1] or b[3] + spacing <= y0
               for b in blockages)


def sites(die, keepouts):
    """Bump sites of the map that the die keeps: centre on the die, pad and spacing clear of the keep-out."""
    kept = []
    dropped = []
    columns = math.ceil((die[2] - die[0]) / PITCH) + 1
    rows = math.ceil((die[3] - die[1]) / PITCH) + 1
    for net, offset in SITES.items():
        for row in range(rows):
            for column in range(columns):
                x = die[0] + column * PITCH + offset
                y = die[1] + row * PITCH + offset
                if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
                    continue
                pad = (x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)
                (kept if clear_of(pad, keepouts, SPACING) else dropped).append((net, x, y))
    return kept, dropped


def on_wire(wire, x, y):
    x0, y0, x1, y1, width = wire
    half = width / 2
    if x1 - x0 >= y1 - y0:
        return x0 <= x <= x1 and abs(y - y0) <= half + 1e-6
    return y0 <= y <= y1 and abs(x - x0) <= half + 1e-6


def feed_points(wires, x, y):
    """Points along every strap that a pad centred at (x, y) covers whole across its width, one every STEP."""
    half = PAD / 2
    count = max(1, int(PAD / STEP))
    offsets = [(index + 0.5) * PAD / count - half for index in range(count)]
    points = []
    for x0, y0, x1, y1, width in wires:
        vertical = (y1 - y0) >= (x1 - x0)
        middle = x0 if vertical else y0
        if abs(middle - (x if vertical else y)) > half - width / 2:
            continue
        low, high = (y0, y1) if vertical else (x0, x1)
        for offset in offsets:
            along = (y if vertical else x) + offset
            if low + INSET <= along <= high - INSET:
                points.append((middle, along) if vertical else (along, middle))
    return sorted(set(points))


def verify(points, wires, keepouts):
    """Every feed point on a strap of its own net and on no other net's, and every pad clear of the keep-out."""
    failures = []
    for net, x, y, site in points:
        if not any(on_wire(wire, x, y) for wire in wires.get(net, [])):
            failures.append("%s feed point %.3f %.3f is on no strap of %s" % (net, x, y, net))
        for other, other_wires in wires.items():
            if other != net and any(on_wire(wire, x, y) for wire in other_wires):
                failures.append("%s feed point %.3f %.3f lies on a strap of %s" % (net, x, y, other))
    for net, x, y in sorted({(net, site[0], site[1]) for net, _, _, site in points}):
        pad = (x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)
        if not clear_of(pad, keepouts, SPACING):
            failures.append("%s pad at %.1f %.1f is within %.0f um of the keep-out" % (net, x, y, SPACING))
    return failures


def write(args):
    wires, die, keepouts = read_def(args.def_file, args.layer)
    if not keepouts:
        sys.exit("power_sources: no %s blockage (the keep-out) in %s" % (args.layer, args.def_file))
    kept, dropped = sites(die, keepouts)
    for net, x, y in args.force_site:
        kept.append((net, x, y))
    points = []
    failures = []
    for net, x, y in kept:
        found = feed_points(wires.get(net, []), x, y)
        if not found:
            failures.append("%s pad at %.1f %.1f covers no strap of %s" % (net, x, y, net))
        points.extend((net, px, py, (x, y)) for px, py in found)
    failures += verify(points, wires, keepouts)
    for failure in failures:
        print("power_sources: FAIL " + failure, file=sys.stderr)
    if failures:
        sys.exit("power_sources: %d failures" % len(failures))
    for net in SITES:
        count = sum(1 for site in kept if site[0] == net)
        print("power_sources: %s %d sites, %d feed points; dropped at the keep-out %s" % (
            net, count, sum(1 for point in points if point[0] == net),
            " ".join("(%.1f %.1f)" % (x, y) for other, x, y in dropped if other == net) or "none"), file=sys.stderr)
    lines = ["# bump map of the specification (Clock, power and test), written by scripts/power_sources.py",
             "# from the straps of %s; do not edit" % args.layer, "[power]"]
    for net in SITES:
        entries = ['["%s", %.3f, %.3f]' % (args.layer, x, y) for other, x, y, _ in points if other == net]
        lines.append("sources.%s = [" % net)
        for start in range(0, len(entries), 3):
            lines.append("    " + ", ".join(entries[start:start + 3]) + ",")
        lines.append("]")
    text = "\n".join(lines) + "\n"
    if args.update:
        # the [power] table and the comment above it end the configuration, and are replaced whole
        config = open(args.update).read().split("\n")
        if "[power]" not in config:
            sys.exit("power_sources: no [power] table in %s" % args.update)
        start = config.index("[power]")
        while start > 0 and config[start - 1].startswith("#"):
            start -= 1
        open(args.update, "w").write("\n".join(config[:start]) + "\n" * (start > 0) + text)
    elif args.out:
        open(args.out, "w").write(text)
    else:
        sys.stdout.write(text)


def check(args):
    wires, die, keepouts = read_def(args.def_file, args.layer)
    text = open(args.check).read()
    points = []
    failures = []
    for net in SITES:
        block = re.search(r"^sources\.%s = \[(.*?)^\]" % net, text, re.M | re.S)
        if not block:
            sys.exit("power_sources: no sources.%s in %s" % (net, args.check))
        for layer, x, y in re.findall(r'\["(\w+)", (-?[\d.]+), (-?[\d.]+)\]', block.group(1)):
            if layer != args.layer:
                sys.exit("power_sources: a %s source on %s, not %s" % (net, layer, args.layer))
            x, y = float(x), float(y)
            site = (math.floor((x - SITES[net]) / PITCH + 0.5) * PITCH + SITES[net],
                    math.floor((y - SITES[net]) / PITCH + 0.5) * PITCH + SITES[net])
            if abs(x - site[0]) > PAD / 2 or abs(y - site[1]) > PAD / 2:
                failures.append("%s feed point %.3f %.3f lies under no %s site" % (net, x, y, net))
            points.append((net, x, y, site))
    failures += verify(points, wires, keepouts)
    for failure in failures:
        print("power_sources: FAIL " + failure)
    print("power_sources: %d feed points checked against %s" % (len(points), args.def_file))
    if failures:
        sys.exit("power_sources: %d failures" % len(failures))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--out")
    parser.add_argument("--update", metavar="CONFIG", help="replace the [power] table at the end of this configuration")
    parser.add_argument("--check", metavar="CONFIG", help="check the sources of this configuration instead")
    parser.add_argument("--force-site", nargs=3, action="append", default=[], metavar=("NET", "X", "Y"),
                        help="add a site that the map's rules would drop, to see the checks refuse it")
    args = parser.parse_args()
    args.force_site = [(net, float(x), float(y)) for net, x, y in args.force_site]
    if args.check:
        check(args)
    else:
        write(args)


if __name__ == "__main__":
    main()
