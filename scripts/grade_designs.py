#!/usr/bin/env python3
"""Write the 950 MHz speed grade's design descriptions from the 850 MHz ones.

designs/NAME_950.json is designs/NAME.json with the core clock's period and target set to
1.052 ns, so that the two grades name the same RTL, bench, data and flow and cannot drift
apart. The bench reads the first clock's period from the description, so the 950 MHz
activity comes from a run at 1.052 ns. --check compares the committed files with what this
script writes and fails on any difference.
"""
import argparse
import json
import sys
from pathlib import Path

NAMES = ["atu_slice", "atu_top", "atu_slice_eco", "atu_top_eco"]
PERIOD_NS = 1.052


def graded(name, text):
    design = json.loads(text)
    clocks = [c for c in design["clocks"] if c["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit("expected one clock on port clk")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    design["comment"] = f"written by scripts/grade_designs.py from designs/{name}.json: edit that one"
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare, write nothing")
    parser.add_argument("--designs", default="designs")
    args = parser.parse_args()
    folder = Path(args.designs)
    stale = []
    for name in NAMES:
        text = graded(name, (folder / f"{name}.json").read_text())
        target = folder / f"{name}_950.json"
        if args.check:
            if not target.exists() or target.read_text() != text:
                stale.append(str(target))
        else:
            target.write_text(text)
    if stale:
        print("GRADES STALE: " + ", ".join(stale) + " (run scripts/grade_designs.py)")
        return 1
    print(f"GRADES {'PASS' if args.check else 'WRITTEN'}: {len(NAMES)} descriptions at {PERIOD_NS} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
