#!/usr/bin/env python3
"""Share of each planned bus's routed wire length on its planned layers."""

import argparse
import glob
import os
import re
import sys

# one row a bus: name, planned layers, and the pins that the bus ends on, as INSTANCE/PIN
# patterns (* matches any text, PIN/NAME is a port); the nets at these pins and every net
# joined to them through buffers and inverters make up the bus
BUSES = [
    ("ingest", "M4 M5 M6",
     ["PIN/ingest_tdata*", "PIN/ingest_tkeep*", "PIN/ingest_tuser", "PIN/ingest_tlast", "PIN/ingest_tvalid"]),
    ("write broadcast", "M6 M7",
     ["u_pstore.head_q[*/Q*", "u_pstore.head_valid_q*/Q*", "u_pstore.gen_bank[*].u_bank.u_macro/wd_in*"]),
    ("read address", "M6 M7",
     ["u_seg.u_reader.rd_addr[*/Q*", "u_seg.u_reader.rd_valid*/Q*", "u_pstore.gen_bank[*].u_bank.u_macro/addr_in*",
      "u_pstore.gen_bank[*].u_bank.u_macro/ce_in", "u_pstore.gen_bank[*].u_bank.u_macro/we_in"]),
    ("read gather", "M5 M6",
     ["u_pstore.gen_bank[*].u_bank.u_macro/rd_out*", "u_pstore.gen_mouth[*].u_mouth.decode_q[*/Q*",
      "u_pstore.gen_mouth[*].u_mouth.decode_valid_q*/Q*"]),
    ("code-block write", "M4 M5",
     ["u_seg.cbw_data[*/Q*", "u_seg.cbw_addr[*/Q*", "u_seg.cbw_valid*/Q*", "u_cbbuf.g_slice[*].u_rf.u_ram/wdata_in*",
      "u_cbbuf.g_slice[*].u_rf.u_ram/waddr_in*", "u_cbbuf.g_slice[*].u_rf.u_ram/wen_in"]),
    ("code-block read", "M4 M5", ["u_cbbuf.g_slice[*].u_rf.u_ram/rdata_out*"]),
    ("codeword", "M4 M5", ["u_enc.cw_data[*/Q*"]),
    ("output", "M4 M5 M6",
     ["u_rm.out_tdata[*/Q*", "u_rm.out_tkeep[*/Q*", "u_rm.out_tuser[*/Q*", "u_rm.out_tlast*/Q*", "PIN/out_tdata*",
      "PIN/out_tkeep*", "PIN/out_tuser*", "PIN/out_tlast", "PIN/out_tvalid"]),
    ("command", "M4 M5 M6", ["PIN/cmd_data*", "PIN/cmd_valid"]),
    ("process table", "M4 M5", ["u_ctrl.u_table.u_ram.u_macro/*_in*", "u_ctrl.u_table.u_ram.u_macro/rd_out*"]),
]
LEAST_SHARE = 80.0
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_")


def pattern_regex(patterns):
    return re.compile("|".join("(?:" + ".*".join(re.escape(part) for part in pattern.split("*")) + ")$"
                               for pattern in patterns))


def read_lef_layers(path):
    routing = set()
    vias = {}
    layer = None
    via = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and via is None and len(words) == 2:
            layer = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and layer:
            routing.add(layer)
        elif words[:1] == ["VIA"] and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif words[:1] == ["END"] and via and words[1:2] == [via]:
            via = None
        elif via and words[:1] == ["LAYER"]:
            vias[via].append(words[1])
    return routing, vias


class Def:
    def __init__(self, path, routing, vias):
        self.text = open(path).read()
        self.routing = routing
        self.vias = dict(vias)
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        vias_section = self.section("VIAS")
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", vias_section or "", re.M | re.S):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            if layers:
                self.vias[match.group(1)] = list(layers.groups())
            else:
                self.vias[match.group(1)] = re.findall(r"\+ RECT (\S+)", match.group(2))
        self.masters = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", self.section("COMPONENTS") or "", re.M):
            self.masters[match.group(1).replace("\\", "")] = match.group(2)
        self.nets = {}
        nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", self.text, re.M | re.S)
        if not nets:
            raise SystemExit(f"bus_layers: no NETS section in {path}")
        self.nets_span = nets.span(1)
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", nets.group(1), re.M | re.S):
            body = match.group(2)
            routing_start = body.find("+")
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body if routing_start < 0 else body[:routing_start])
            pins = [(instance.replace("\\", ""), pin.replace("\\", "")) for instance, pin in connections]
            self.nets[match.group(1)] = (pins, body, match.span())

    def section(self, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", self.text, re.M | re.S)
        return match.group(1) if match else None

    def lengths(self, name):
        """Wire length of one net by layer, in um."""
        body = self.nets[name][1]
        lengths = {}
        for statement in re.finditer(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s(.*?)(?=\+\s*[A-Z]|$)", body, re.S):
            tokens = re.findall(r"\(|\)|[^\s()]+", statement.group(1))
            layer = None
            last = None
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "NEW":
                    layer, last = tokens[index + 1], None
                    index += 2
                elif layer is None:
                    layer = token
                    index += 1
                elif token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = last[0] if values[0] == "*" and last else int(values[0])
                    y = last[1] if values[1] == "*" and last else int(values[1])
                    if last is not None:
                        lengths[layer] = lengths.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
                    index = close + 1
                elif token in ("RECT", "VIRTUAL"):
                    close = tokens.index(")", index)
                    if token == "VIRTUAL":
                        values = tokens[index + 2:close]
                        last = (int(values[0]), int(values[1]))
                    index = close + 1
                elif token in ("MASK", "TAPERRULE", "STYLE"):
                    index += 2
                elif token == "TAPER" or re.fullmatch(r"\d+", token) or token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
                else:
                    layer = self.via_exit(token, layer, name)
                    index += 1
        return {layer: value / self.dbu for layer, value in lengths.items()}

    def via_exit(self, via, layer, net):
        layers = [item for item in self.vias.get(via, []) if item in self.routing]
        if len(layers) != 2 or layer not in layers:
            raise SystemExit(f"bus_layers: via {via} on net {net} does not join {layer} to another routing layer")
        return layers[1] if layer == layers[0] else layers[0]


def repeater_neighbours(design):
    repeater_nets = {}
    for name, (pins, _, _) in design.nets.items():
        for instance, pin in pins:
            if pin in ("A", "Y") and REPEATER.match(design.masters.get(instance, "")):
                repeater_nets.setdefault(instance, []).append(name)
    neighbours = {}
    for nets in repeater_nets.values():
        for net in nets:
            neighbours.setdefault(net, set()).update(nets)
    return neighbours


def find_bus(design, patterns, neighbours):
    """Nets at the bus pins, with every net joined to them through a repeater."""
    regex = pattern_regex(patterns)
    seeds = {name for name, (pins, _, _) in design.nets.items()
             if any(regex.match(f"{instance}/{pin}") for instance, pin in pins)}
    bus = set()
    pending = list(seeds)
    while pending:
        net = pending.pop()
        if net in bus:
            continue
        bus.add(net)
        pending.extend(neighbours.get(net, ()))
    return seeds, bus


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", help="technology LEF (default: the platform's)")
    parser.add_argument("--drop", metavar="BUS", help="write a copy of the DEF without this bus's nets to --out")
    parser.add_argument("--out", help="DEF written by --drop")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lef = args.lef or (glob.glob(os.path.join(platform, "lef", "asap7_tech_*.lef")) or [""])[0]
    if not os.path.isfile(lef):
        raise SystemExit("bus_layers: no technology LEF (set PLATFORM_DIR or give --lef)")
    routing, vias = read_lef_layers(lef)
    design = Def(args.def_file, routing, vias)
    neighbours = repeater_neighbours(design)

    if args.drop:
        rows = [row for row in BUSES if row[0] == args.drop]
        if not rows or not args.out:
            raise SystemExit("bus_layers: --drop needs a bus of the table and --out")
        _, dropped = find_bus(design, rows[0][2], neighbours)
        start, end = design.nets_span
        section = design.text[start:end]
        kept = [section[span[0]:span[1]] for name, (_, _, span) in design.nets.items() if name not in dropped]
        nets = "".join(statement.strip("\n") + "\n" for statement in kept)
        text = re.sub(r"^NETS \d+ ;", f"NETS {len(kept)} ;", design.text[:start], flags=re.M) + nets + design.text[end:]
        open(args.out, "w").write(text)
        print(f"bus_layers: {args.out} written without the {len(dropped)} nets of the {args.drop} bus")
        return 0

    failures = 0
    print(f"bus_layers: {args.def_file}")
    for bus, planned, patterns in BUSES:
        planned = planned.split()
        seeds, nets = find_bus(design, patterns, neighbours)
        by_layer = {}
        for net in nets:
            for layer, length in design.lengths(net).items():
                by_layer[layer] = by_layer.get(layer, 0.0) + length
        total = sum(by_layer.values())
        if not nets or total == 0.0:
            failures += 1
            print(f"bus_layers: {bus}: {len(nets)} nets, no routed wire FAIL")
            continue
        share = 100.0 * sum(by_layer.get(layer, 0.0) for layer in planned) / total
        verdict = "PASS" if share >= LEAST_SHARE else "FAIL"
        failures += verdict == "FAIL"
        spread = ", ".join(f"{layer} {100.0 * length / total:.1f}%" for layer, length in sorted(by_layer.items()))
        print(f"bus_layers: {bus}: {len(seeds)} nets at its pins, {len(nets)} with repeaters, {total:.1f} um ({spread}); "
              f"{share:.1f}% on {'/'.join(planned)} {verdict}")
    print(f"bus_layers: {len(BUSES) - failures} of {len(BUSES)} buses at {LEAST_SHARE:g}% or more on their planned layers "
          f"{'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
