#!/usr/bin/env python3
"""Group the endpoints of a path table (scripts/path_table.tcl) by start and end register.

A register's group is its instance path with bit indices and the synthesis suffix taken
off (u_window.issue_operand[55]$_DFFE_PP_/QN becomes u_window.issue_operand); a port's
is its name without the index. Prints one row a group: endpoints, worst slack, and the
logic depth and wire length of the worst path, then the median depth and length.
"""
import re
import statistics
import sys
from collections import defaultdict


def group(pin):
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return name


def main(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["slack_ps", "start", "end", "depth", "wire_um"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SystemExit(f"{path}:{number}: unparsed line")
            rows.append((float(fields[0]), fields[1], fields[2], int(fields[3]), float(fields[4])))
    if not rows:
        raise SystemExit(f"{path}: no endpoints")
    groups = defaultdict(list)
    for row in rows:
        groups[(group(row[1]), group(row[2]))].append(row)
    print(f"{'endpoints':>9} {'worst ps':>9} {'depth':>5} {'wire um':>8} {'med depth':>9} {'med um':>7}  start -> end")
    for (start, end), members in sorted(groups.items(), key=lambda item: min(r[0] for r in item[1])):
        worst = min(members)
        print(f"{len(members):9d} {worst[0]:9.1f} {worst[3]:5d} {worst[4]:8.1f} "
              f"{statistics.median(r[3] for r in members):9.1f} {statistics.median(r[4] for r in members):7.1f}"
              f"  {start} -> {end}")
    print(f"{len(rows)} endpoints in {len(groups)} groups")


if __name__ == "__main__":
    main(sys.argv[1])
