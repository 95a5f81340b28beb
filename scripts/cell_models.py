#!/usr/bin/env python3
"""Write LVT and SLVT wrappers around the PDK's RVT cell models for netlist simulation."""

import argparse
import glob
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="Verilog file to write")
    parser.add_argument("--models", help="folder of the PDK's cell models")
    args = parser.parse_args()

    folder = args.models or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    sources += glob.glob(os.path.join(folder, "empty.v"))
    if not sources:
        raise SystemExit(f"cell_models: no RVT cell models in {folder}")

    # the PDK ships RVT models only, and the other flavours differ in timing alone
    wrappers = []
    for source in sources:
        text = open(source).read()
        # fill, decap and tap cells have no ports
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            cell, ports, body = match.groups()
            ports = [port.strip() for port in (ports or "").split(",") if port.strip()]
            if not ports:
                wrappers += [f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n" for flavour in ("L", "SL")]
                continue
            declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", body, re.M)
            for flavour in ("L", "SL"):
                wrappers.append(
                    f"module {cell}_ASAP7_75t_{flavour} ({', '.join(ports)});\n"
                    + "".join(f"  {declaration}\n" for declaration in declarations)
                    + f"  {cell}_ASAP7_75t_R base ({', '.join(ports)});\n"
                    + "endmodule\n"
                )

    with open(args.output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        handle.write("\n".join(wrappers))
    print(f"cell_models: {len(wrappers)} wrappers from {len(sources)} files written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
