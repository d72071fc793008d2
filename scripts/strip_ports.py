#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--remove", action="append", required=True, help="output port name")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.remove:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"strip_ports: {port} is not a port of the netlist")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
    open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
