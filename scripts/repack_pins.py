#!/usr/bin/env python3
"""Pin places of a new outline from an earlier release's table. Each interface keeps its own arrangement and moves
as a whole along its edge, so the order along every edge and each pin's layer and track stay as they were.
On the west and east edges the interfaces are repacked on the band's part of the edge, with the gaps between them
and to the band's ends scaled to the room that is left. On the south edge scan and APB keep their places beside the
tables, and clk and rst_n keep their offsets from the die's centre."""

import argparse
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef_sizes, read_settings  # noqa: E402
from compare_pins import read_reference  # noqa: E402
from pin_order import INTERFACES, PinError  # noqa: E402

# a shift by a whole number of this step keeps a pin on its layer's tracks: the least common multiple of the
# horizontal pitches of M4 and M6 (0.048 and 0.064 um) and of the vertical pitches of M5 and M7 (0.048 and 0.064 um)
TRACK_STEP_UM = 0.192
# clearance of the band's top from the banks' lower edge, as the floorplan of release 1.0 kept it
BAND_CLEARANCE_UM = 1.0
# south pins stand at least this far from a south macro's edge
SOUTH_CLEARANCE_UM = 4.0
SITE_WIDTH_UM = 0.054


def interface_of(name):
    for label, pattern in INTERFACES:
        if re.match(pattern, name):
            return label
    raise PinError(f"pin {name} belongs to no interface")


def edge_of(shapes, die):
    x0 = min(shape[1] for shape in shapes)
    y0 = min(shape[2] for shape in shapes)
    x1 = max(shape[3] for shape in shapes)
    y1 = max(shape[4] for shape in shapes)
    if x0 == die[0]:
        return "west"
    if x1 == die[2]:
        return "east"
    if y0 == die[1]:
        return "south"
    if y1 == die[3]:
        return "north"
    raise PinError(f"a pin at {x0} {y0} {x1} {y1} touches no edge of the die {die}")


def clusters_of(pins, die, edge):
    """Interfaces on one edge, each with its pins and its span along the edge, in order along the edge."""
    along = (2, 4) if edge in ("west", "east") else (1, 3)
    found = {}
    for name, shapes in pins.items():
        if edge_of(shapes, die) != edge:
            continue
        label = interface_of(name)
        low = min(shape[along[0]] for shape in shapes)
        high = max(shape[along[1]] for shape in shapes)
        entry = found.setdefault(label, {"names": [], "low": low, "high": high})
        entry["names"].append(name)
        entry["low"] = min(entry["low"], low)
        entry["high"] = max(entry["high"], high)
    ordered = sorted(found.items(), key=lambda item: item[1]["low"])
    for (label, entry), (next_label, next_entry) in zip(ordered, ordered[1:]):
        if entry["high"] > next_entry["low"]:
            raise PinError(f"{edge} edge: {label} and {next_label} overlap, so they cannot move as wholes")
    return ordered


def shift_step(value, dbu):
    step = round(TRACK_STEP_UM * dbu)
    return int(math.floor(value / step)) * step


def repack_band(clusters, old_band, new_band, dbu):
    """Shift of each interface: gaps to the band's ends and between interfaces scaled to the room that is left."""
    spans = sum(entry["high"] - entry["low"] for _, entry in clusters)
    old_room = (old_band[1] - old_band[0]) - spans
    new_room = (new_band[1] - new_band[0]) - spans
    if new_room < 0:
        raise PinError(f"the interfaces need {spans / dbu:.3f} um and the band holds {(new_band[1] - new_band[0]) / dbu:.3f} um")
    scale = new_room / old_room
    shifts = {}
    old_end = old_band[0]
    new_end = new_band[0]
    for label, entry in clusters:
        target = new_end + (entry["low"] - old_end) * scale
        shift = shift_step(target - entry["low"], dbu)
        if entry["low"] + shift < new_end:
            shift += round(TRACK_STEP_UM * dbu)
        shifts[label] = shift
        old_end = entry["high"]
        new_end = entry["high"] + shift
    if new_end > new_band[1]:
        raise PinError(f"the last interface ends at {new_end / dbu:.3f} um, past the band's top {new_band[1] / dbu:.3f} um")
    return shifts, scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="pin places table of the earlier release")
    parser.add_argument("--reference-settings", required=True, nargs=2, metavar=("CORE_WIDTH", "CORE_HEIGHT"),
                        type=float, help="core of the earlier release, um")
    parser.add_argument("--settings", required=True, help="flow/settings.tcl of the new outline")
    parser.add_argument("--label", required=True, help="the release and commit, for the first line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        old = read_reference(args.reference)
        settings = read_settings(args.settings)
        sizes = read_lef_sizes()
        dbu = old["dbu"]
        margin = round(float(settings["die_margin"]) * dbu)
        bank_height = round(sizes[settings["bank_master"]][1] * dbu)
        clearance = round(BAND_CLEARANCE_UM * dbu)

        def outline(core_width, core_height):
            width = round(core_width * dbu) + 2 * margin
            height = round(core_height * dbu) + 2 * margin
            band = (margin, height - margin - bank_height - clearance)
            return (0, 0, width, height), band

        old_die, old_band = outline(*args.reference_settings)
        if old_die != old["die"]:
            raise PinError(f"the reference table's die {old['die']} is not the outline given, {old_die}")
        new_die, new_band = outline(float(settings["core_width"]), float(settings["core_height"]))

        moves = {}
        report = []
        for edge in ("west", "east"):
            clusters = clusters_of(old["pins"], old["die"], edge)
            shifts, scale = repack_band(clusters, old_band, new_band, dbu)
            dx = 0 if edge == "west" else new_die[2] - old_die[2]
            for label, entry in clusters:
                for name in entry["names"]:
                    moves[name] = (dx, shifts[label])
                report.append(f"{edge}: {label} {entry['low'] / dbu:.3f}-{entry['high'] / dbu:.3f} um moves "
                              f"{shifts[label] / dbu:+.3f} um (gaps scaled by {scale:.3f})")

        # south: the tables stand where they stood, and the die's centre moves
        centre_shift = shift_step((new_die[2] - old_die[2]) / 2, dbu)
        table_end = margin + round(float(settings["table_offset"]) * dbu)
        for master in settings["table_masters"].split():
            table_end += round((sizes[master][0] + float(settings["small_macro_gap"])) * dbu)
        site = round(SITE_WIDTH_UM * dbu)
        buffer_begin = int(float(settings["buffer_start"]) * new_die[2] / site) * site
        for label, entry in clusters_of(old["pins"], old["die"], "south"):
            shift = centre_shift if label == "core clock and reset" else 0
            for name in entry["names"]:
                moves[name] = (shift, 0)
            low = entry["low"] + shift
            high = entry["high"] + shift
            if low < table_end + round(SOUTH_CLEARANCE_UM * dbu) or high > buffer_begin:
                raise PinError(f"south: {label} at {low / dbu:.3f}-{high / dbu:.3f} um meets a south macro "
                               f"(tables end at {table_end / dbu:.3f} um, register files start at {buffer_begin / dbu:.3f} um)")
            report.append(f"south: {label} {entry['low'] / dbu:.3f}-{entry['high'] / dbu:.3f} um moves {shift / dbu:+.3f} um")

        missing = sorted(set(old["pins"]) - set(moves))
        if missing:
            raise PinError(f"pins on no handled edge: {' '.join(missing)}")
        with open(args.out, "w", newline="") as handle:
            handle.write(f"# generated by scripts/repack_pins.py from {os.path.basename(args.reference)}, {args.label}; "
                         f"do not edit\n")
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["pin", "layer", "x0", "y0", "x1", "y1"])
            writer.writerow(["DIEAREA", "-", *new_die])
            writer.writerow(["UNITS", "-", dbu, 0, 0, 0])
            for name, shapes in sorted(old["pins"].items()):
                dx, dy = moves[name]
                for layer, x0, y0, x1, y1 in shapes:
                    writer.writerow([name, layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy])
    except (PinError, OSError, KeyError) as error:
        print(f"repack pins: {error}")
        return 1
    for line in report:
        print(f"repack pins: {line}")
    print(f"repack pins: {len(moves)} pins written to {args.out}, die {new_die[2] / dbu:.3f} x {new_die[3] / dbu:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
