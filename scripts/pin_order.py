#!/usr/bin/env python3
"""Pin order of the block from a placed or routed DEF: one row a signal pin with its direction, die edge, layer and
position, sorted by edge and by position along the edge. Stops with a message on any PINS entry that it cannot read
and on any pin without a placement, so that a hand-off table never leaves a pin out."""

import argparse
import csv
import os
import re
import sys

EDGES = ["west", "south", "east", "north"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# interfaces for the summary, by port name; the first that matches wins
INTERFACES = [
    ("ingest", r"ingest_"),
    ("commands", r"cmd_"),
    ("events", r"event_"),
    ("output stream", r"out_"),
    ("APB", r"apb_|pclk$|presetn$"),
    ("core clock and reset", r"clk$|rst_n$"),
    ("scan", r"scan_"),
]


class PinError(Exception):
    pass


def numbers(text, count, where):
    values = text.split()
    if len(values) != count:
        raise PinError(f"{where}: expected {count} numbers, read '{text.strip()}'")
    try:
        return [int(value) for value in values]
    except ValueError:
        raise PinError(f"{where}: expected {count} numbers, read '{text.strip()}'") from None


def transform(rect, orient):
    """A pin shape, relative to its placement point, turned by the placement's orientation (DEF 5.8, 'Specifying
    Orientation': the shape is turned about the point)."""
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    turned = [turn(x, y) for x, y in corners]
    return (min(p[0] for p in turned), min(p[1] for p in turned), max(p[0] for p in turned), max(p[1] for p in turned))


def parse_entry(statement, index):
    """One PINS statement ('- NAME + NET ... ;' without the ';') as a dict; raises PinError where it cannot."""
    head = re.match(r"\s*-\s+(\S+)\s*(.*)$", statement, re.S)
    if not head:
        raise PinError(f"PINS entry {index}: no '- NAME' at its start: '{statement.strip()[:80]}'")
    name = head.group(1).replace("\\", "")
    where = f"pin {name}"
    pin = {"name": name, "net": None, "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    port = None
    # split on '+' that starts a keyword; parentheses never hold a '+'
    parts = [part.strip() for part in re.split(r"\+(?=\s*[A-Z])", head.group(2)) if part.strip()]
    for part in parts:
        words = part.split()
        key = words[0]
        if key == "NET" and len(words) == 2:
            pin["net"] = words[1].replace("\\", "")
        elif key == "SPECIAL" and len(words) == 1:
            pin["special"] = True
        elif key == "DIRECTION" and len(words) == 2 and words[1] in ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU"):
            pin["direction"] = words[1]
        elif key == "USE" and len(words) == 2:
            pin["use"] = words[1]
        elif key == "PORT" and len(words) == 1:
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            match = re.fullmatch(r"LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*"
                                 r"\s*\(([^()]*)\)\s*\(([^()]*)\)", part)
            if not match:
                raise PinError(f"{where}: cannot read the shape '{part}'")
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            x0, y0 = numbers(match.group(2), 2, where)
            x1, y1 = numbers(match.group(3), 2, where)
            port["shapes"].append((match.group(1), (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif key in ("PLACED", "FIXED", "COVER"):
            match = re.fullmatch(r"(PLACED|FIXED|COVER)\s*\(([^()]*)\)\s*(\S+)", part)
            if not match or match.group(3) not in ORIENTS:
                raise PinError(f"{where}: cannot read the placement '{part}'")
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if port["place"] is not None:
                raise PinError(f"{where}: a port with two placements")
            x, y = numbers(match.group(2), 2, where)
            port["place"] = (x, y, match.group(3))
        else:
            raise PinError(f"{where}: cannot read '+ {part}'")
    if pin["net"] is None:
        raise PinError(f"{where}: no '+ NET'")
    if pin["direction"] is None:
        raise PinError(f"{where}: no '+ DIRECTION'")
    if not pin["ports"]:
        raise PinError(f"{where}: no shape and no placement")
    for number, port in enumerate(pin["ports"]):
        if not port["shapes"]:
            raise PinError(f"{where}: port {number} has no shape")
        if port["place"] is None:
            raise PinError(f"{where}: port {number} has no placement (PLACED, FIXED or COVER)")
    return pin


def read_def(path):
    """Die box, units and the pins of a DEF."""
    text = open(path).read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise PinError(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))
    die = re.search(r"^\s*DIEAREA\s*\(([^()]*)\)\s*\(([^()]*)\)\s*;", text, re.M)
    if not die:
        raise PinError(f"{path}: no DIEAREA of two points")
    die = tuple(numbers(die.group(1), 2, "DIEAREA") + numbers(die.group(2), 2, "DIEAREA"))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;\s*\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise PinError(f"{path}: no PINS section")
    body = section.group(2)
    if body.strip() and not body.rstrip().endswith(";"):
        raise PinError(f"{path}: the last PINS entry has no ';'")
    statements = [statement for statement in body.split(";") if statement.strip()]
    pins = [parse_entry(statement, index) for index, statement in enumerate(statements)]
    if len(pins) != int(section.group(1)):
        raise PinError(f"{path}: PINS says {section.group(1)} pins, {len(pins)} entries were read")
    names = [pin["name"] for pin in pins]
    if len(set(names)) != len(names):
        raise PinError(f"{path}: a pin is named twice in PINS")
    return {"dbu": dbu, "die": die, "design": design.group(1) if design else "?", "pins": pins}


def edge_of(box, die):
    """The die edge that a pin shape touches, or None."""
    x0, y0, x1, y1 = box
    dx0, dy0, dx1, dy1 = die
    touching = [edge for edge, hit in (("west", x0 <= dx0), ("east", x1 >= dx1), ("south", y0 <= dy0),
                                       ("north", y1 >= dy1)) if hit]
    return touching


def rows_of(design):
    """Signal pins as rows, and the power pins by name with their layers and shape counts."""
    dbu = design["dbu"]
    rows = []
    power = []
    for pin in design["pins"]:
        shapes = []
        for port in pin["ports"]:
            px, py, orient = port["place"]
            for layer, rect in port["shapes"]:
                x0, y0, x1, y1 = transform(rect, orient)
                shapes.append((layer, (px + x0, py + y0, px + x1, py + y1)))
        if pin["use"] in ("POWER", "GROUND"):
            power.append((pin["name"], pin["use"].lower(), sorted({layer for layer, _ in shapes}), len(shapes)))
            continue
        if len(shapes) != 1:
            raise PinError(f"pin {pin['name']}: {len(shapes)} shapes, where a signal pin has one")
        layer, box = shapes[0]
        touching = edge_of(box, design["die"])
        if len(touching) != 1:
            where = "no die edge" if not touching else "a die corner (" + ", ".join(touching) + ")"
            raise PinError(f"pin {pin['name']}: its {layer} shape at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) "
                           f"touches {where}")
        edge = touching[0]
        x = (box[0] + box[2]) / 2 / dbu
        y = (box[1] + box[3]) / 2 / dbu
        rows.append({"pin": pin["name"], "direction": pin["direction"].lower(), "edge": edge, "layer": layer,
                     "position_um": y if edge in ("west", "east") else x, "x_um": x, "y_um": y})
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["position_um"], row["pin"]))
    return rows, power


def write_table(rows, power, design, source, label, out):
    dbu = design["dbu"]
    dx0, dy0, dx1, dy1 = design["die"]
    made_from = os.path.basename(source) + (f", {label}" if label else "")
    with open(out, "w", newline="") as handle:
        handle.write(f"# generated by scripts/pin_order.py from {made_from}: {design['design']}, die "
                     f"{(dx1 - dx0) / dbu:.3f} x {(dy1 - dy0) / dbu:.3f} um, {len(rows)} signal pins; "
                     f"do not edit, make pin-order writes it\n")
        for name, use, layers, count in power:
            handle.write(f"# {name} ({use}): {count} shapes on {'/'.join(layers)} over the die, not in the table\n")
        handle.write("# position_um runs along the edge from the die's lower-left corner (y on west and east, "
                     "x on south and north); x_um and y_um are the pin's centre\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "direction", "edge", "layer", "position_um", "x_um", "y_um"])
        for row in rows:
            writer.writerow([row["pin"], row["direction"], row["edge"], row["layer"], f"{row['position_um']:.3f}",
                             f"{row['x_um']:.3f}", f"{row['y_um']:.3f}"])


def read_table(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows:
        raise PinError(f"{path}: no pin rows")
    for row in rows:
        row["position_um"] = float(row["position_um"])
    return rows


def summary(rows):
    """One line an interface: pins by direction, edge, layers and span along the edge."""
    groups = {}
    for row in rows:
        for interface, pattern in INTERFACES:
            if re.match(pattern, row["pin"]):
                groups.setdefault(interface, []).append(row)
                break
        else:
            raise PinError(f"pin {row['pin']} belongs to no interface of the summary")
    lines = []
    for interface, _ in INTERFACES:
        members = groups.get(interface, [])
        if not members:
            raise PinError(f"interface {interface}: no pins")
        directions = {}
        for row in members:
            directions[row["direction"]] = directions.get(row["direction"], 0) + 1
        for edge in EDGES:
            on_edge = [row for row in members if row["edge"] == edge]
            if not on_edge:
                continue
            layers = {}
            for row in on_edge:
                layers[row["layer"]] = layers.get(row["layer"], 0) + 1
            low = min(row["position_um"] for row in on_edge)
            high = max(row["position_um"] for row in on_edge)
            lines.append(f"{interface}: {len(on_edge)} pins ("
                         + ", ".join(f"{count} {direction}" for direction, count in sorted(directions.items()))
                         + f"), {edge} edge, " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
                         + f", {'y' if edge in ('west', 'east') else 'x'} {low:.3f} to {high:.3f} um")
    return lines


def order_differences(rows, reference):
    """Each edge's pins in order along it, and each pin's edge, layer and direction, against a reference table."""
    differences = []
    mine = {row["pin"]: row for row in rows}
    theirs = {row["pin"]: row for row in reference}
    for name in sorted(set(theirs) - set(mine)):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(mine) - set(theirs)):
        differences.append(f"pin {name} is new")
    for name in sorted(set(mine) & set(theirs)):
        for field in ("edge", "layer", "direction"):
            if mine[name][field] != theirs[name][field]:
                differences.append(f"pin {name}: {field} {mine[name][field]} against {theirs[name][field]}")
    for edge in EDGES:
        order = [row["pin"] for row in rows if row["edge"] == edge]
        expected = [row["pin"] for row in reference if row["edge"] == edge]
        for index, (name, wanted) in enumerate(zip(order, expected)):
            if name != wanted:
                differences.append(f"{edge} edge: place {index} holds {name}, where the reference has {wanted}")
                break
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="placed or routed DEF; with --summary, a table that this script wrote")
    parser.add_argument("--out", help="table to write (CSV with comment lines first)")
    parser.add_argument("--label", default="", help="run or build named in the table's first line")
    parser.add_argument("--summary", action="store_true", help="print one line an interface from a written table")
    parser.add_argument("--same-order", metavar="REFERENCE",
                        help="compare a written table's order along each edge, edges, layers and directions with another")
    args = parser.parse_args()
    try:
        if args.same_order:
            rows = read_table(args.source)
            differences = order_differences(rows, read_table(args.same_order))
            for difference in differences:
                print(f"pin order: {difference}")
            if differences:
                print(f"pin order: FAIL, {len(differences)} differences in order from {args.same_order}")
                return 1
            print(f"pin order: {len(rows)} signal pins in the order, on the edges and layers of {args.same_order}")
            return 0
        if args.summary:
            for line in summary(read_table(args.source)):
                print(f"pin order: {line}")
            return 0
        if not args.out:
            parser.error("--out is needed to write the table")
        design = read_def(args.source)
        rows, power = rows_of(design)
        if not rows:
            raise PinError(f"{args.source}: no signal pins")
        write_table(rows, power, design, args.source, args.label, args.out)
        counts = ", ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}" for edge in EDGES)
        print(f"pin order: {len(rows)} signal pins ({counts}) and {len(power)} power pins from {args.source} "
              f"written to {args.out}")
        return 0
    except PinError as error:
        print(f"pin order: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
