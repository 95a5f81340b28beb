#!/usr/bin/env python3
"""Write the chain lengths, inversions and clocks that the scan flush testbench checks."""

import argparse
import re
import sys


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance"]:
            raise SystemExit(f"scan_flush: {path} does not start with the header chain, position, instance")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise SystemExit(f"scan_flush: {path}:{number}: expected three fields")
            chain, position, instance = int(fields[0]), int(fields[1]), fields[2]
            flops = chains.setdefault(chain, [])
            if position != len(flops):
                raise SystemExit(f"scan_flush: {path}:{number}: chain {chain} skips to position {position}")
            flops.append(instance)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain order written by placement (scan_chains.tsv)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--header", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    expected = int(settings["scan_chains"][0])
    apb_chains = {int(value) for value in settings["apb_chain"]}
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(expected)):
        raise SystemExit(f"scan_flush: {args.chains} holds chains {sorted(chains)}, expected 0 to {expected - 1}")

    lengths = [len(chains[chain]) for chain in range(expected)]
    if min(lengths) == 0:
        raise SystemExit("scan_flush: a chain is empty")

    # every SDFH stage passes its input on through QN, so a chain of odd length inverts
    inverting = [length % 2 for length in lengths]
    on_pclk = [int(chain in apb_chains) for chain in range(expected)]

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(args.header, "w") as handle:
        handle.write(f"localparam int CHAINS = {expected};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = {array(lengths)};\n")
        handle.write(f"localparam bit INVERTING [CHAINS] = {array(inverting)};\n")
        handle.write(f"localparam bit ON_PCLK [CHAINS] = {array(on_pclk)};\n")

    for chain in range(expected):
        spares = sum(1 for instance in chains[chain] if instance.startswith("spare_"))
        print(f"scan_flush: chain {chain:2d} on {'pclk' if on_pclk[chain] else 'clk'}, {lengths[chain]} flops "
              f"({spares} spare), {'inverting' if inverting[chain] else 'not inverting'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
