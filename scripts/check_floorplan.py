#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import re
import sys

BANK = "fakeram7_2048x39"
INTERFACES = [
    ("west", ["ingest_", "cmd_", "event_"]),
    ("east", ["out_"]),
    ("south", ["apb_", "pclk", "presetn", "scan_", "clk", "rst_n"]),
]
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}
PIN_FACING = {"FS": "west", "S": "east"}
LEAST_FACING_GAP = 8.0


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(directions=None):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"] and directions is not None:
                directions.setdefault(macro, {})[pin] = words[1]
            elif macro and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND") and directions is not None:
                directions.get(macro, {}).pop(pin, None)
    return sizes


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = []
        self.site_width = None
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
            self.site_width = step / self.dbu
        self.components = {}
        self.status = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
                self.status[name] = place.group(1)
            self.components[name] = (master, location)
        self.pins = {}
        self.pin_directions = {}
        section = self.section(text, "PINS")
        for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
            name, _, rest = match.groups()
            direction = re.search(r"\+ DIRECTION (\S+)", rest)
            if direction:
                self.pin_directions[name] = direction.group(1)
            if re.search(r"\+ USE (POWER|GROUND)", rest):
                continue
            layer = re.search(r"\+ LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            if layer and place:
                self.pins[name] = (layer.group(1), int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
        self.placement_blockages = []
        self.layer_blockages = {}
        section = self.section(text, "BLOCKAGES")
        for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            box = tuple(int(value) / self.dbu for value in match.groups()[2:])
            if match.group(2):
                self.layer_blockages.setdefault(match.group(2), []).append(box)
            else:
                self.placement_blockages.append(box)
        self.nets = {}
        section = self.section(text, "NETS")
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
            name, rest = match.groups()
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+ ROUTED")[0])
        self.special_wiring = self.section(text, "SPECIALNETS")

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(location, size):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


SPARE_NAME = re.compile(r"^spare_(?:(\d\d)_(\d\d)|apb)_([a-z0-9]+)_(\d+)$")
NOT_FUNCTION = re.compile(r"^(TAPCELL|FILLER|DECAP|fake)")
# the repair also takes clock inverters (CKINVDC) as repeaters on data nets
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


def check_spares(args, settings, placed, sizes, directions, members, pins_of, failures):
    flavour = settings["spare_flavour"]
    listed = settings["spare_cells"].split()
    wanted = {"%s_%s" % (listed[index], flavour): int(listed[index + 1]) for index in range(0, len(listed), 2)}
    tied_high = {"%s_%s" % (cell, flavour) for cell in settings["spare_tied_high"].split()}
    fanout = int(settings["spare_tie_fanout"])
    flop = "%s_%s" % (settings["spare_flop"], flavour)
    tie_low = "TIELOx1_" + flavour
    tie_high = "TIEHIx1_" + flavour
    reach = float(settings["spare_reach"])
    apb_chain = int(settings["apb_chain"])

    def inputs(master):
        return [pin for pin, direction in directions.get(master, {}).items()
                if direction == "INPUT" and pin not in ("CLK", "SE", "SI")]

    def outputs(master):
        return [pin for pin, direction in directions.get(master, {}).items() if direction == "OUTPUT"]

    low = sum(count * len(inputs(master)) for master, count in wanted.items() if master not in tied_high)
    high = sum(count * len(inputs(master)) for master, count in wanted.items() if master in tied_high)
    wanted[tie_low] = -(-low // fanout)
    wanted[tie_high] = -(-high // fanout)

    # names, groups and contents
    groups = {}
    for name, (master, location) in placed.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            failures.append("spare %s is not named spare_<column>_<row>_<cell>_<index> or spare_apb_<cell>_<index>" % name)
            continue
        group = "spare_%s_%s" % match.group(1, 2) if match.group(1) else "spare_apb"
        groups.setdefault(group, []).append(name)
        if location is None or placed.status.get(name) not in ("FIXED", "FIRM"):
            failures.append("spare %s is not fixed" % name)
    centres = {}
    for group, names in sorted(groups.items()):
        held = {}
        for name in names:
            held[placed.components[name][0]] = held.get(placed.components[name][0], 0) + 1
        if held != wanted:
            extra = sorted(set(held.items()) ^ set(wanted.items()))
            failures.append("group %s holds %d cells, differing from the plan in %s" % (group, len(names), extra))
        boxes = [box_of(placed.components[name][1], sizes[placed.components[name][0]])
                 for name in names if placed.components[name][1] and placed.components[name][0] in sizes]
        if boxes:
            centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                              (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    if "spare_apb" not in groups:
        failures.append("the APB group is missing")

    # the grid: a group in every grid cell with room for one, and each group inside its own cell
    margin = float(settings["die_margin"])
    core = (placed.die[0] + margin, placed.die[1] + margin, placed.die[2] - margin, placed.die[3] - margin)
    row_height = min(b - a for a, b in zip(sorted({y for _, y, _ in placed.rows}), sorted({y for _, y, _ in placed.rows})[1:]))
    pitch_x = int(settings["spare_pitch_sites"]) * placed.site_width
    pitch_y = int(settings["spare_pitch_rows"]) * row_height
    group_rows = int(settings["spare_group_rows"])
    group_width = sum(count * sizes[master][0] for master, count in wanted.items()) / group_rows
    rows_at = {}
    for x0, y, x1 in placed.rows:
        rows_at.setdefault(round((y - core[1]) / row_height), []).append((x0, x1))
    expected = 0
    column = 0
    while core[0] + column * pitch_x < core[2] - 1e-6:
        cell_x0 = core[0] + column * pitch_x
        cell_x1 = min(cell_x0 + pitch_x, core[2])
        grid_row = 0
        while core[1] + grid_row * pitch_y < core[3] - 1e-6:
            first = round(grid_row * pitch_y / row_height)
            last = min(first + int(settings["spare_pitch_rows"]), round((core[3] - core[1]) / row_height)) - group_rows
            room = False
            for row in range(first, last + 1):
                spans = [(cell_x0, cell_x1)]
                for offset in range(group_rows):
                    spans = [(max(a, x0), min(b, x1)) for a, b in spans for x0, x1 in rows_at.get(row + offset, [])
                             if min(b, x1) - max(a, x0) > 0]
                if any(b - a >= group_width for a, b in spans):
                    room = True
                    break
            group = "spare_%02d_%02d" % (column, grid_row)
            if room:
                expected += 1
                if group not in groups:
                    failures.append("grid cell %02d_%02d has room for a group but holds none" % (column, grid_row))
            if group in centres:
                cx, cy = centres[group]
                if not (cell_x0 <= cx < cell_x1 and core[1] + grid_row * pitch_y <= cy < core[1] + (grid_row + 1) * pitch_y):
                    failures.append("group %s stands outside its grid cell" % group)
            grid_row += 1
        column += 1
    print("%d spare groups (%d grid cells with room, and the APB group), %d spare cells"
          % (len(groups), expected, sum(len(names) for names in groups.values())))

    # every cell of the function within reach of a group centre
    far = []
    points = list(centres.values())
    for name, (master, location) in placed.components.items():
        if name.startswith("spare_") or location is None or master not in sizes or NOT_FUNCTION.match(master):
            continue
        box = box_of(location, sizes[master])
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min((abs(x - px) + abs(y - py) for px, py in points), default=1e9)
        if distance > reach:
            far.append((distance, name, x, y))
    if far:
        distance, name, x, y = max(far)
        failures.append("%d cells of the function lie more than %.0f um from every group centre, the farthest %s at %.1f %.1f, %.1f um"
                        % (len(far), reach, name, x, y, distance))

    # drivers, and the port or net that a signal comes from through buffers and inverters
    driver_of = {}
    for net, connections in placed.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if placed.pin_directions.get(pin) == "INPUT":
                    driver_of[net] = ("PIN", pin)
            elif directions.get(placed.components.get(instance, ("", None))[0], {}).get(pin) == "OUTPUT":
                driver_of[net] = (instance, pin)
    roots = {}

    def root(net):
        seen = []
        while True:
            if net is None:
                result = "nothing"
                break
            if net in roots:
                result = roots[net]
                break
            seen.append(net)
            instance, pin = driver_of.get(net, (None, None))
            if instance is None:
                result = "undriven net " + net
                break
            if instance == "PIN":
                result = pin
                break
            master = placed.components[instance][0]
            if not PASS_THROUGH.match(master) or len(seen) > 64:
                result = "%s (%s)" % (instance, master)
                break
            net = pins_of.get(instance, {}).get("A")
        for item in seen:
            roots[item] = result
        return result

    # ties, open outputs, clocks and chains
    chain_of = {}
    for chain, names in members.items():
        for name in names:
            chain_of[name.replace("\\", "")] = chain
    used = set()
    if args.used_spares:
        with open(args.used_spares) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
        used = {row["instance"] for row in rows}
        for name in sorted(used - set(placed.components)):
            failures.append("used spare %s is not in the layout" % name)
        print("%d spares used by the change" % len(used))
    for group, names in sorted(groups.items()):
        loads = {}
        for name in names:
            master = placed.components[name][0]
            pins = pins_of.get(name, {})
            if master in (tie_low, tie_high):
                continue
            level = tie_high if master in tied_high else tie_low

            # a used spare takes function nets on every input and drives loads from its output
            if name in used:
                for pin in inputs(master):
                    driver = driver_of.get(pins.get(pin), (None, None))[0]
                    if pins.get(pin) is None or (driver in names and placed.components[driver][0] in (tie_low, tie_high)):
                        failures.append("used spare %s has input %s on no function net" % (name, pin))
                for pin in outputs(master):
                    if len(placed.nets.get(pins.get(pin), [])) < 2:
                        failures.append("used spare %s drives nothing from %s" % (name, pin))
                continue
            for pin in inputs(master):
                net = pins.get(pin)
                driver = driver_of.get(net, (None, None))[0]
                if net is None or driver not in names or placed.components[driver][0] != level:
                    failures.append("input %s/%s is not tied to its group's %s" % (name, pin, level.split("_")[0]))
                else:
                    loads[net] = loads.get(net, 0) + 1
            if master == flop:
                domain = "pclk" if group == "spare_apb" else "clk"
                clock = root(pins.get("CLK"))
                if clock != domain:
                    failures.append("spare flop %s is clocked from %s, not the ungated %s" % (name, clock, domain))
                if root(pins.get("SE")) != "scan_en":
                    failures.append("spare flop %s takes its scan enable from %s" % (name, root(pins.get("SE"))))
                chain = chain_of.get(name)
                if chain is None:
                    failures.append("spare flop %s is on no scan chain" % name)
                elif (chain == apb_chain) != (domain == "pclk"):
                    failures.append("spare flop %s on %s is on chain %d" % (name, domain, chain))
            else:
                for pin in outputs(master):
                    net = pins.get(pin)
                    if net is not None and len(placed.nets.get(net, [])) > 1:
                        failures.append("output %s/%s of a spare gate drives net %s" % (name, pin, net))
        for net, count in loads.items():
            if count > fanout:
                failures.append("tie net %s has %d loads, over %d" % (net, count, fanout))
    core_lengths = [len(names) for chain, names in members.items() if chain != apb_chain]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        failures.append("core chains range from %d to %d flops" % (min(core_lengths), max(core_lengths)))

    # the APB group beside every register of the APB domain and the logic between them and the APB ports
    apb = set()
    queue = []
    for name, (master, location) in placed.components.items():
        if name.startswith("spare_") or "CLK" not in directions.get(master, {}) or master.startswith("ICG"):
            continue
        if root(pins_of.get(name, {}).get("CLK")) == "pclk":
            apb.add(name)
            queue.extend(pins_of.get(name, {}).get(pin) for pin in inputs(master))
    for port, direction in placed.pin_directions.items():
        if direction == "OUTPUT" and port.startswith("apb_"):
            queue.append(pins_of.get("PIN", {}).get(port))
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        instance, _ = driver_of.get(net, (None, None))
        if instance in (None, "PIN") or instance in apb:
            continue
        master = placed.components[instance][0]
        if "CLK" in directions.get(master, {}) or master.startswith(("TIE", "fake")):
            continue
        apb.add(instance)
        queue.extend(pins_of.get(instance, {}).get(pin) for pin in inputs(master))
    if "spare_apb" in centres:
        ax, ay = centres["spare_apb"]
        distances = []
        for name in apb:
            box = box_of(placed.components[name][1], sizes[placed.components[name][0]])
            distances.append((abs((box[0] + box[2]) / 2 - ax) + abs((box[1] + box[3]) / 2 - ay), name))
        far = [entry for entry in distances if entry[0] > reach]
        print("%d cells in the APB domain, the farthest %.1f um from the APB group" % (len(apb), max(distances)[0] if distances else 0.0))
        if far:
            failures.append("%d APB-domain cells lie more than %.0f um from the APB group, the farthest %s at %.1f um"
                            % (len(far), reach, max(far)[1], max(far)[0]))

    # the groups as inserted: no spare added, removed, resized or moved since
    if args.spares:
        inserted = Def(args.spares)
        before = {name: value for name, value in inserted.components.items() if name.startswith("spare_")}
        after = {name: value for name, value in placed.components.items() if name.startswith("spare_")}
        changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        if not before:
            failures.append("%s holds no spare cells" % args.spares)
        if changed:
            failures.append("%d spare cells were added, removed, resized or moved since insertion, such as %s"
                            % (len(changed), changed[0]))


def check(args):
    failures = []
    settings = read_settings(args.settings)
    directions = {}
    sizes = read_lef_sizes(directions)
    placed = Def(args.placed)
    die_x0, die_y0, die_x1, die_y1 = placed.die
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0

    # the outline fixed at RTL freeze, exactly
    margin = float(settings["die_margin"])
    core_width = float(settings["core_width"])
    core_height = float(settings["core_height"])
    print("die %.3f x %.3f um (outline %.3f x %.3f um)" % (die_width, die_height, core_width + 2 * margin, core_height + 2 * margin))
    if abs(die_width - core_width - 2 * margin) > 0.0005 or abs(die_height - core_height - 2 * margin) > 0.0005:
        failures.append("die %.3f x %.3f um is not the fixed outline %.3f x %.3f um"
                        % (die_width, die_height, core_width + 2 * margin, core_height + 2 * margin))
    core_rows = [(x, y, x1) for x, y, x1 in placed.rows]
    if core_rows:
        row_box = (min(x for x, _, _ in core_rows), min(y for _, y, _ in core_rows), max(x1 for _, _, x1 in core_rows))
        if abs(row_box[0] - die_x0 - margin) > 0.0005 or abs(row_box[1] - die_y0 - margin) > 0.0005:
            failures.append("rows start at %.3f %.3f, not at the core's corner" % row_box[:2])

    # utilization at the floorplan: cells, taps and macros over the core
    floorplan = Def(args.floorplan)
    core_area = (floorplan.die[2] - floorplan.die[0] - 2 * margin) * (floorplan.die[3] - floorplan.die[1] - 2 * margin)
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in floorplan.components.values() if master in sizes)
    utilization = used / core_area
    target = float(settings["utilization"])
    print("utilization at the floorplan %.1f%% (target %.0f%%)" % (100 * utilization, 100 * target))
    if abs(utilization - target) > 0.01:
        failures.append("utilization %.1f%% is not within 1%% of %.0f%%" % (100 * utilization, 100 * target))

    # keep-out: blocked for placement and on every layer, and empty
    size = float(settings["keepout_size"])
    centre_x = die_x0 + float(settings["keepout_x"]) * die_width
    centre_y = die_y0 + float(settings["keepout_y"]) * die_height
    keepout = (centre_x - size / 2, centre_y - size / 2, centre_x + size / 2, centre_y + size / 2)

    def covers(box):
        return all(abs(box[i] - keepout[i]) < 0.01 for i in range(4))

    if not any(covers(box) for box in placed.placement_blockages):
        failures.append("the keep-out has no placement blockage")
    for layer in ["M%d" % level for level in range(1, 10)]:
        if not any(covers(box) for box in placed.layer_blockages.get(layer, [])):
            failures.append("the keep-out is not blocked on %s" % layer)
    inside = [name for name, (master, location) in placed.components.items()
              if location and master in sizes and overlaps(box_of(location, sizes[master]), keepout)]
    if inside:
        failures.append("%d instances lie in the keep-out, such as %s" % (len(inside), inside[0]))
    for match in re.finditer(r"\( (-?\d+) (-?\d+) \)", placed.special_wiring):
        x, y = (int(value) / placed.dbu for value in match.groups())
        if keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]:
            failures.append("supply wiring at %.2f %.2f lies in the keep-out" % (x, y))
            break
    print("keep-out %.2f %.2f %.2f %.2f" % keepout)

    # pin sides by interface
    banks = {name: location for name, (master, location) in placed.components.items() if master == BANK}
    band_top = min(location[1] for location in banks.values()) if banks else die_y1
    for name, (layer, x, y) in sorted(placed.pins.items()):
        if x <= die_x0 + 0.1:
            edge = "west"
        elif x >= die_x1 - 0.1:
            edge = "east"
        elif y <= die_y0 + 0.1:
            edge = "south"
        else:
            edge = "north"
        wanted = None
        for side, prefixes in INTERFACES:
            if any(name == prefix or name.startswith(prefix) for prefix in prefixes):
                wanted = side
                break
        if wanted is None:
            failures.append("port %s belongs to no interface" % name)
            continue
        if edge != wanted:
            failures.append("port %s is on the %s edge, not %s" % (name, edge, wanted))
        elif layer not in EDGE_LAYERS[edge]:
            failures.append("port %s is on %s" % (name, layer))
        elif edge in ("west", "east") and y > band_top:
            failures.append("port %s lies beside the banks, above the band" % name)
        if name in ("clk", "rst_n") and abs(x - (die_x0 + die_width / 2)) > 0.05 * die_width:
            failures.append("port %s is not at the south centre" % name)
    print("%d pins checked" % len(placed.pins))

    # banks: mirrored so that the clock pins face the band, and pins facing a channel or the keep-out
    obstacles = [box_of(location, sizes[master]) for master, location in placed.components.values()
                 if location and master in sizes and master.startswith("fake")]
    obstacles.append(keepout)
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    for name, location in sorted(banks.items()):
        box = box_of(location, sizes[BANK])
        facing = PIN_FACING.get(location[2])
        if facing is None:
            failures.append("bank %s has orientation %s, not MX or R180" % (name, location[2]))
            continue
        if facing == "west":
            gaps = [box[0] - other[2] for other in obstacles if other[2] <= box[0] + 0.001 and other[1] < box[3] and box[1] < other[3]]
            gaps.append(box[0] - core[0])
        else:
            gaps = [other[0] - box[2] for other in obstacles if other[0] >= box[2] - 0.001 and other[1] < box[3] and box[1] < other[3]]
            gaps.append(core[2] - box[2])
        if min(gaps) < LEAST_FACING_GAP:
            failures.append("bank %s orientation %s puts its pins %.2f um from the next obstacle"
                            % (name, location[2], min(gaps)))
        if core[3] - box[3] > 0.3:
            failures.append("bank %s is not against the north edge" % name)
    print("%d banks checked" % len(banks))
    if len(banks) != 12:
        failures.append("%d banks placed, not 12" % len(banks))

    # scan chains: each from scan_in to scan_out through SI pins
    chains = int(settings["scan_chains"])
    members = {}
    for line in open(args.chains).read().splitlines()[1:]:
        chain, _, instance = line.split("\t")
        members.setdefault(int(chain), []).append(instance)
    if sorted(members) != list(range(chains)):
        failures.append("chains %s listed, not 0 to %d" % (sorted(members), chains - 1))
    pins_of = {}
    for net, connections in placed.nets.items():
        for instance, pin in connections:
            pins_of.setdefault(instance, {})[pin] = net
    def next_stage(net, end):
        # the scan input that a net reaches, through buffers and inverters of the repair
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen or current not in placed.nets:
                continue
            seen.add(current)
            for instance, pin in placed.nets[current]:
                master = placed.components.get(instance, ("", None))[0]
                if instance == "PIN" and pin == end:
                    found.append(("end", None))
                elif pin == "SI":
                    found.append((instance, pins_of[instance].get("QN")))
                elif pin == "A" and PASS_THROUGH.match(master):
                    queue.append(pins_of[instance].get("Y"))
        return found

    for chain in range(chains):
        end = "scan_out[%d]" % chain
        net = pins_of.get("PIN", {}).get("scan_in[%d]" % chain)
        length = 0
        while True:
            found = next_stage(net, end)
            if len(found) != 1:
                failures.append("chain %d branches or breaks after %d flops" % (chain, length))
                break
            instance, net = found[0]
            if instance == "end":
                break
            length += 1
            if length > 100000:
                failures.append("chain %d loops" % chain)
                break
        if length != len(members.get(chain, [])):
            failures.append("chain %d has %d flops in the layout and %d in its list" % (chain, length, len(members.get(chain, []))))
    print("%d chains traced" % chains)

    check_spares(args, settings, placed, sizes, directions, members, pins_of, failures)

    # routing layers for signals and clocks
    for kind in ("signal_layers", "clock_layers"):
        low, high = settings[kind].split("-")
        if not (1 <= int(low[1:]) <= int(high[1:]) <= 7):
            failures.append("%s %s reach beyond M1 to M7" % (kind.replace("_", " "), settings[kind]))
    for name, (layer, _, _) in placed.pins.items():
        if int(layer[1:]) > 7:
            failures.append("port %s is on %s, above M7" % (name, layer))

    return failures


def turn_bank(source, target):
    text = open(source).read()
    turned = re.sub(r"(- \S+ %s \+ \w+ \( -?\d+ -?\d+ \) )(FS|S)( ;)" % BANK, r"\1N\3", text, count=1)
    if turned == text:
        sys.exit("no bank to turn in %s" % source)
    open(target, "w").write(turned)


def change_outline(source, target, width, height):
    text = open(source).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    changed = re.sub(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                     lambda match: "DIEAREA ( %s %s ) ( %d %d )" % (match.group(1), match.group(2),
                                                                   round(float(width) * dbu), round(float(height) * dbu)),
                     text, count=1)
    if changed == text:
        sys.exit("no DIEAREA to change in %s" % source)
    open(target, "w").write(changed)


def move_pin(source, target, port, layer):
    text = open(source).read()
    moved = re.sub(r"(- %s \+ NET .*?\+ LAYER )\S+" % re.escape(port), r"\g<1>%s" % layer, text, count=1, flags=re.S)
    if moved == text:
        sys.exit("no port %s to move in %s" % (port, source))
    open(target, "w").write(moved)


# bad inputs for the spare rules, one fault each, on a copy of a DEF (or of the chain list for "chain")
def spoil(kind, source, target):
    text = open(source).read()
    group = {"drop_corner": "spare_00_00", "drop_east": "spare_12_01"}.get(kind, "spare_03_01")
    if kind in ("drop", "drop_corner", "drop_east"):
        changed = re.sub(r"^\s*- %s_\S+ \S+.*?;\n" % group, "", text, flags=re.M | re.S)
        changed = re.sub(r" \( %s_\S+ \S+ \)" % group, "", changed)
    elif kind == "master":
        changed = re.sub(r"(- %s_nand2_0 )NAND2x1_" % group, r"\1NAND2xp5_", text, count=1)
    elif kind == "untie":
        changed = text.replace(" ( %s_nand2_0 A )" % group, "", 1)
    elif kind == "drive":
        net = re.search(r"^\s*- (?!spare_)(\S+) \( (?!PIN)\S+ \S+ \) \( ", Def.section(text, "NETS"), re.M).group(1)
        changed = re.sub(r"^(\s*- %s )" % re.escape(net), r"\1( %s_inv_0 Y ) " % group, text, count=1, flags=re.M)
    elif kind == "rename":
        changed = text.replace("%s_inv_0 " % group, "spare_3_1_inv_0 ")
    elif kind == "clock":
        gated = re.search(r"^\s*- (\S+) [^;]*?\( \S+ GCLK \)", Def.section(text, "NETS"), re.M | re.S).group(1)
        changed = text.replace(" ( %s_sdfh_0 CLK )" % group, "", 1)
        changed = re.sub(r"^(\s*- %s )" % re.escape(gated), r"\1( %s_sdfh_0 CLK ) " % group, changed, count=1, flags=re.M)
    elif kind == "chain":
        changed = "".join(line for line in text.splitlines(True) if not line.rstrip("\n").endswith("\t%s_sdfh_0" % group))
    elif kind == "apb":
        changed = re.sub(r"(- spare_apb_\S+ \S+ [^;\n]*?\( )(\d+)( -?\d+ \))",
                         lambda match: match.group(1) + str(int(match.group(2)) + 100000) + match.group(3), text)
    elif kind == "move":
        changed = re.sub(r"(- %s_inv_0 \S+ [^;\n]*?\( )(\d+)( -?\d+ \))" % group,
                         lambda match: match.group(1) + str(int(match.group(2)) + 54) + match.group(3), text, count=1)
    else:
        sys.exit("no such spoil %s" % kind)
    if changed == text:
        sys.exit("%s: nothing to change in %s" % (kind, source))
    open(target, "w").write(changed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan")
    parser.add_argument("--placed")
    parser.add_argument("--chains")
    parser.add_argument("--settings")
    parser.add_argument("--spares", help="the DEF written when the spare groups were inserted")
    parser.add_argument("--used-spares", help="the spares that a metal-only change joins to the function, one a row")
    parser.add_argument("--turn-bank", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--move-pin", nargs=4, metavar=("SOURCE", "TARGET", "PORT", "LAYER"))
    parser.add_argument("--change-outline", nargs=4, metavar=("SOURCE", "TARGET", "WIDTH", "HEIGHT"))
    parser.add_argument("--spoil", nargs=3, metavar=("KIND", "SOURCE", "TARGET"))
    args = parser.parse_args()
    if args.spoil:
        spoil(*args.spoil)
        return
    if args.change_outline:
        change_outline(*args.change_outline)
        return
    if args.turn_bank:
        turn_bank(*args.turn_bank)
        return
    if args.move_pin:
        move_pin(*args.move_pin)
        return
    failures = check(args)
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit("floorplan check failed: %d items" % len(failures))
    print("floorplan check passed")


if __name__ == "__main__":
    main()
