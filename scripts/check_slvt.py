#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a flat netlist or DEF."""

import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# physical-only cells carry no logic, so they would dilute the share
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def def_masters(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"check_slvt: no COMPONENTS section in {path}")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def verilog_masters(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise SystemExit(f"check_slvt: {path} holds {len(modules)} modules, a flat netlist has one")
    masters = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist, or DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    masters = def_masters(args.design) if args.design.endswith(".def") else verilog_masters(args.design)

    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    others = {}
    for master in masters:
        flavour = CELL.search(master)
        if not flavour:
            others[master] = others.get(master, 0) + 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[flavour.group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        raise SystemExit(f"check_slvt: no standard cells found in {args.design}")

    share = 100.0 * counts["SL"] / cells
    print(f"check_slvt: {args.design}")
    print(f"check_slvt: {cells} standard cells, {counts['R']} RVT, {counts['L']} LVT, {counts['SL']} SLVT")
    print(f"check_slvt: {physical} fill, tap and decap cells and {sum(others.values())} other instances not counted")
    for master, count in sorted(others.items()):
        print(f"check_slvt:   {count} x {master}")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"check_slvt: SLVT share {share:.2f}% (limit {args.limit:g}%) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
