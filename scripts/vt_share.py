#!/usr/bin/env python3
"""Count the cells of a DEF by threshold voltage, hold the SLVT share to its limit and give the utilization."""

import argparse
import re
import sys
from pathlib import Path

THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def read_lef(paths):
    sizes, sites = {}, {}
    for path in paths:
        current = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                current = (words[0], words[1])
            elif words[:1] == ["SIZE"] and current:
                size = (float(words[1]), float(words[3]))
                (sizes if current[0] == "MACRO" else sites)[current[1]] = size
                current = None
    return sizes, sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    sizes, sites = read_lef(args.lef)
    text = Path(args.def_file).read_text()
    design = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)

    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    cell_area = macro_area = 0.0
    others, boxes = [], []
    for entry in block.split(";"):
        component = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not component or PHYSICAL.match(component.group(2)):
            continue
        master = component.group(2)
        width, height = sizes[master]
        threshold = THRESHOLD.search(master)
        if threshold:
            counts[NAMES[threshold.group(1)]] += 1
            cell_area += width * height
        else:
            others.append(master)
            macro_area += width * height
            place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if place:
                x, y = int(place.group(1)) / units, int(place.group(2)) / units
                boxes.append((x, y, x + width, y + height))

    # The core is taken as the extent of the rows and the macros or blocks.
    row_area = 0.0
    for site, x, y, count, rows, step in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+)", text, re.M):
        width, height = sites[site]
        row_area += int(count) * int(rows) * width * height
        boxes.append((int(x) / units, int(y) / units,
                      int(x) / units + int(count) * width, int(y) / units + int(rows) * height))
    core_area = ((max(box[2] for box in boxes) - min(box[0] for box in boxes))
                 * (max(box[3] for box in boxes) - min(box[1] for box in boxes)))

    total = sum(counts.values())
    share = 100.0 * counts["SLVT"] / max(total, 1)
    verdict = "PASS" if total and share <= args.limit else "FAIL"
    print(f"{design}: {total} cells with a threshold (taps, fill and decap left out), "
          f"{len(others)} macros or blocks")
    for name in ("RVT", "LVT", "SLVT"):
        print(f"{design}: {name:<5}{counts[name]:>7}{100.0 * counts[name] / max(total, 1):>7.1f}%")
    print(f"{design}: cell area {cell_area:.0f} um2, macro or block area {macro_area:.0f} um2, "
          f"core {core_area:.0f} um2, rows {row_area:.0f} um2")
    print(f"{design}: utilization {100.0 * (cell_area + macro_area) / core_area:.1f}% of the core "
          f"with macros or blocks, {100.0 * cell_area / row_area:.1f}% of the rows")
    print(f"{design}: SLVT share {share:.1f}% (limit {args.limit:g}%) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
