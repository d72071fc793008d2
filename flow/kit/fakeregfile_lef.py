#!/usr/bin/env python3
"""Run-time copy of the kit's register file LEF with its M4 supply rails pulled back from
the pin edge.

The kit's fakeregfile_128x64 runs its M4 VDD and VSS rails to 0.048 um from the west edge,
where the signal pins sit (x = 0 to 0.024). About a third of the pins lie level with a rail,
and any wire that lands on one of them leaves an end of line 0.024 um from the rail's end,
which breaks M4's end-of-line rules. The copy starts every rail at x = 0.12 um, behind the
M4 obstruction's edge (0.1 um), and leaves all else as the kit has it.
"""

import re
import sys

RAIL_START = 0.12


def main(source, target):
    lines = open(source).read().splitlines(keepends=True)
    supply = False
    moved = 0
    with open(target, "w") as out:
        for line in lines:
            words = line.split()
            if words[:1] == ["PIN"]:
                supply = words[1] in ("VDD", "VSS")
            elif words[:1] == ["END"] and len(words) == 2 and words[1] in ("VDD", "VSS"):
                supply = False
            match = re.match(r"(\s*RECT\s+)(\S+)(\s+\S+\s+\S+\s+\S+\s*;.*)", line)
            if supply and match and float(match.group(2)) < RAIL_START:
                line = f"{match.group(1)}{RAIL_START:.3f}{match.group(3)}\n"
                moved += 1
            out.write(line)
    if moved == 0:
        sys.exit(f"{source}: no supply rail reaches the pin edge; the copy is not needed")
    print(f"{target}: {moved} supply rails start at x = {RAIL_START} um")


if __name__ == "__main__":
    main(*sys.argv[1:])
