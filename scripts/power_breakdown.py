#!/usr/bin/env python3
"""Power at the workload from a sign-off run's folder: the run's power figures, the power of each unit from the
per-instance file, split into registers, clock tree, other cells and macros, and the share of each macro clock pin,
taken as its rising edges in the workload times the energy of one clock cycle at the pin. Stops with a message on
any line or figure that it cannot read, so that a table never leaves a part out."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
MACROS = ("fakeram", "fakeregfile")
MACRO_CLOCKS = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
REGISTERS = ("SDF", "DFF", "DHL", "DLL", "ICG")
CLOCK_TREE = ("clkbuf_", "clkload", "clock_repeater", "macro_clock", "delaybuf")
# units whose parts are reported one level down
SPLIT = {"u_ctrl", "u_enc", "u_seg", "u_pstore", "u_rm", "u_ingest"}


class BreakdownError(Exception):
    pass


def read_figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise BreakdownError(f"{path}: {error}") from None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise BreakdownError(f"{path}: no figures")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise BreakdownError(f"{path}: no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: header is {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}: line {number} has {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}: line {number} holds a figure that is not a number") from None
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise BreakdownError(f"{path}: line {number} cannot be read")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise BreakdownError(f"{path}: line {number} holds a rate that is not a number") from None
    if "clk" not in activity:
        raise BreakdownError(f"{path}: no activity of the port clk")
    return activity


def kind_of(name, cell):
    if cell.startswith(MACROS):
        return "macro"
    if name.startswith(CLOCK_TREE) or "clkbuf" in name:
        return "clock tree"
    if cell.startswith(REGISTERS):
        return "registers"
    return "other cells"


def unit_of(name):
    if name.startswith("spare_"):
        return "(spare cells)"
    parts = name.split(".")
    if len(parts) == 1:
        return "(top level)"
    if parts[0] in SPLIT and len(parts) > 2:
        return parts[0] + "." + re.sub(r"\[\d+\]", "[*]", parts[1])
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's folder (report.json, power/, activity/)")
    parser.add_argument("--edge-pj", type=float, default=2.69, help="energy of one clock cycle at a macro pin")
    parser.add_argument("--units", type=int, default=30, help="units to list, largest first")
    args = parser.parse_args()
    try:
        figures = read_figures(os.path.join(args.run, "report.json"))
        rows = read_instances(os.path.join(args.run, "power", "instances.tsv"))
        activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
        clock_hz = activity["clk"][0] / 2

        print("Figures of the run (mW)")
        for name in FIGURES:
            print(f"  {name:26s} {figures[name]:9.2f}")

        # the run adds its fixed power.macro_mw to each macro on top of the instances' own Liberty power
        total = sum(row[5] for row in rows) * 1e3
        macro_liberty = sum(row[5] for row in rows if row[1].startswith(MACROS)) * 1e3
        added = figures["macro_power_mw"] - macro_liberty
        if abs(total + added - figures["power_mw"]) > 0.01 * figures["power_mw"]:
            raise BreakdownError(f"the instances add up to {total:.2f} mW and the macros' fixed figures to {added:.2f}, "
                                 f"the run's power is {figures['power_mw']:.2f}")
        print(f"  {'of which fixed macro figures':26s} {added:9.2f}   (power.macro_mw, whatever the activity)")
        units = defaultdict(lambda: defaultdict(float))
        kinds = defaultdict(float)
        for name, cell, internal, switching, leakage, power in rows:
            kind = kind_of(name, cell)
            units[unit_of(name)][kind] += power * 1e3
            units[unit_of(name)]["total"] += power * 1e3
            kinds[kind] += power * 1e3
        print(f"\nBy kind of cell (mW; the instances add up to {total:.2f}, without the fixed macro figures)")
        for kind, power in sorted(kinds.items(), key=lambda item: -item[1]):
            print(f"  {kind:26s} {power:9.2f}")
        print(f"\nBy unit (mW), the {args.units} largest")
        print(f"  {'unit':30s} {'total':>8s} {'registers':>10s} {'clock tree':>10s} {'other':>8s} {'macros':>8s}")
        for unit, parts in sorted(units.items(), key=lambda item: -item[1]["total"])[:args.units]:
            print(f"  {unit:30s} {parts['total']:8.2f} {parts['registers']:10.2f} {parts['clock tree']:10.2f} "
                  f"{parts['other cells']:8.2f} {parts['macro']:8.2f}")

        print(f"\nMacro clock pins: rising edges at the pin times {args.edge_pj} pJ, against the macro's own figure")
        print(f"  {'pin':52s} {'edges/cycle':>11s} {'enable':>7s} {'share mW':>9s} {'macro mW':>9s}")
        pins = 0
        share_total = 0.0
        macro_power = {name: power * 1e3 for name, cell, _, _, _, power in rows if cell.startswith(MACROS)}
        for name in sorted(macro_power):
            for pin, enable in MACRO_CLOCKS.items():
                key = f"{name}.{pin}"
                if key not in activity:
                    continue
                enable_key = f"{name}.{enable}"
                if enable_key not in activity:
                    raise BreakdownError(f"no activity of {enable_key}")
                edges = activity[key][0] / 2 / clock_hz
                share = activity[key][0] / 2 * args.edge_pj * 1e-9
                share_total += share
                pins += 1
                print(f"  {key:52s} {edges:11.3f} {activity[enable_key][1]:7.3f} {share:9.2f} "
                      f"{macro_power[name] if pin != 'wclk' else 0.0:9.2f}")
        if pins == 0:
            raise BreakdownError("no macro clock pin has an activity")
        print(f"  {pins} pins, {share_total:.2f} mW in all; 'enable' is the fraction of the workload's cycles in "
              f"which the pin's access enable is high")
    except (BreakdownError, OSError) as error:
        print(f"power breakdown: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
