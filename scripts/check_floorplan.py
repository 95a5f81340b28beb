#!/usr/bin/env python3
import argparse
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


def read_lef_sizes():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[name] = (master, location)
        self.pins = {}
        section = self.section(text, "PINS")
        for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
            name, _, rest = match.groups()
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


def check(args):
    failures = []
    settings = read_settings(args.settings)
    sizes = read_lef_sizes()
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
                elif pin == "A" and re.match(r"(BUF|HB|INV)", master):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan")
    parser.add_argument("--placed")
    parser.add_argument("--chains")
    parser.add_argument("--settings")
    parser.add_argument("--turn-bank", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--move-pin", nargs=4, metavar=("SOURCE", "TARGET", "PORT", "LAYER"))
    parser.add_argument("--change-outline", nargs=4, metavar=("SOURCE", "TARGET", "WIDTH", "HEIGHT"))
    args = parser.parse_args()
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
