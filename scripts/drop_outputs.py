#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True, help="output port to drop, once a port")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"^(\s*module\s+[\w$\\]+\s*\()([^)]*)(\)\s*;)", text, re.M)
    if not header:
        raise SystemExit(f"drop_outputs: no module header in {args.netlist}")
    ports = [port.strip() for port in header.group(2).split(",")]

    for port in args.port:
        if port not in ports:
            raise SystemExit(f"drop_outputs: {port} is not a port of {args.netlist}")
        ports.remove(port)
    text = text[:header.start(2)] + ",\n    ".join(ports) + text[header.end(2):]

    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
        if count != 1:
            raise SystemExit(f"drop_outputs: found {count} output declarations of {port}")

    open(args.output, "w").write(text)
    print(f"drop_outputs: {args.output} without {', '.join(args.port)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
