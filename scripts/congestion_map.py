#!/usr/bin/env python3
"""Map of a global route's congestion report: usage: congestion_map.py congestion.rpt 4_cts.def SLICE.lef OUT.png [--field 185 350] [--worst 5]"""
import argparse
import re
import sys
from collections import Counter

import numpy as np

from field_cells import kind_of
from ir_map import colour, write_png
from field_tracks import DefError, Layout, LANE_PORT, lane_nets, slice_size


def read_report(path):
    """Gcells over capacity: direction, nets, capacity, usage and box in um."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    cells = []
    entry = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        kind = re.match(r"^violation type: (Horizontal|Vertical) congestion$", text)
        nets = re.match(r"^srcs:((?: net:\S+)*)$", text)
        comment = re.match(r"^comment: capacity:(\d+) usage:(\d+) congestion:(-?\d+)$", text)
        box = re.match(r"^bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)$", text)
        if kind:
            entry = {"direction": kind.group(1), "line": number}
        elif nets and entry is not None and "nets" not in entry:
            entry["nets"] = [word[4:] for word in nets.group(1).split()]
        elif comment and entry is not None and "nets" in entry:
            entry["capacity"], entry["usage"] = int(comment.group(1)), int(comment.group(2))
        elif box and entry is not None and "usage" in entry:
            entry["box"] = tuple(float(box.group(i)) for i in range(1, 5))
            entry["layer"] = box.group(5)
            cells.append(entry)
            entry = None
        else:
            raise DefError(f"{path}:{number}: line not understood: {text[:60]}")
    if entry is not None:
        raise DefError(f"{path}: last entry from line {entry['line']} is cut off")
    if not cells:
        raise DefError(f"{path}: no gcells")
    return cells


def net_kind(layout, lanes, name):
    """Lane port, lane repeater net, clock, or the kind of cell driving the net."""
    if name in layout.pins and LANE_PORT.match(name):
        return "lane port"
    if name in lanes:
        return "lane repeater"
    if name not in layout.nets:
        return "new after repair"
    for instance, _pin in layout.nets[name]["terms"]:
        if instance == "PIN":
            return "other port"
    if name.startswith("clknet") or name.startswith("clock"):
        return "clock"
    kinds = {kind_of(instance, layout.components[instance][0])
             for instance, _pin in layout.nets[name]["terms"] if layout.components[instance][0] != "atu_slice"}
    if "synthesis" in kinds:
        return "logic"
    return "repair" if kinds else "slice"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("layout")
    parser.add_argument("slice_lef")
    parser.add_argument("png")
    parser.add_argument("--field", nargs=2, type=float, default=[185.0, 350.0])
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--scale", type=int, default=10, help="overflow at the top of the colour scale")
    arguments = parser.parse_args()

    cells = read_report(arguments.report)
    layout = Layout(arguments.layout)
    lanes = lane_nets(layout)
    size = slice_size(arguments.slice_lef)
    units = layout.units
    die = [value / units for value in layout.die]

    # Whole die above, the field below at a larger scale
    width = 1000
    die_scale = width / die[2]
    west, east = arguments.field
    zoom_scale = width / (east - west)
    zoom_height = 14.0
    die_rows = int(die[3] * die_scale) + 1
    zoom_rows = int(zoom_height * zoom_scale) + 1
    gap = 12
    image = np.full((die_rows + gap + zoom_rows, width, 3), 255, np.uint8)

    def paint(box, scale, x0, top_row, rows, value):
        x1, y1, x2, y2 = box
        left, right = int((x1 - x0) * scale), max(int((x2 - x0) * scale), int((x1 - x0) * scale) + 1)
        low, high = rows - int(y2 * scale), rows - int(y1 * scale)
        left, right = max(left, 0), min(right, width)
        low, high = max(low, 0), min(max(high, low + 1), rows)
        if left < right and low < high:
            image[top_row + low:top_row + high, left:right] = value

    def outline(box, scale, x0, top_row, rows):
        x1, y1, x2, y2 = box
        left, right = max(int((x1 - x0) * scale), 0), min(int((x2 - x0) * scale), width - 1)
        low, high = max(rows - int(y2 * scale), 0), min(rows - int(y1 * scale), rows - 1)
        if left >= right or low >= high:
            return
        image[top_row + low:top_row + high + 1, [left, right]] = 120
        image[[top_row + low, top_row + high], left:right + 1] = 120

    slices = [(place[0] / units, place[1] / units, place[0] / units + size[0], place[1] / units + size[1])
              for master, place in layout.components.values() if master == "atu_slice"]
    pins = [shape for name, pin in layout.pins.items() if LANE_PORT.match(name) for _layer, shape in pin["shapes"]]
    pin_span = (min(s[0] for s in pins) / units, max(s[2] for s in pins) / units)

    for box in slices:
        outline(box, die_scale, 0, 0, die_rows)
        outline(box, zoom_scale, west, die_rows + gap, zoom_rows)
    outline((west, 0, east, zoom_height), die_scale, 0, 0, die_rows)
    for entry in sorted(cells, key=lambda e: e["usage"] - e["capacity"]):
        value = colour((entry["usage"] - entry["capacity"]) / arguments.scale)
        paint(entry["box"], die_scale, 0, 0, die_rows, value)
        paint(entry["box"], zoom_scale, west, die_rows + gap, zoom_rows, value)
    paint((pin_span[0], 0, pin_span[1], 0.4), zoom_scale, west, die_rows + gap, zoom_rows, 0)
    write_png(arguments.png, image)

    # Totals and the worst gcells with what fills them
    inside = [e for e in cells if west <= e["box"][0] <= east]
    print(f"{arguments.report}: {len(cells)} gcells over capacity, overflow "
          f"{sum(e['usage'] - e['capacity'] for e in cells)}; in the field {len(inside)}, "
          f"overflow {sum(e['usage'] - e['capacity'] for e in inside)}")
    directions = Counter(e["direction"] for e in cells)
    print("by direction: " + ", ".join(f"{k} {v}" for k, v in sorted(directions.items())))
    worst = sorted(cells, key=lambda e: (e["capacity"] - e["usage"], e["capacity"] / max(e["usage"], 1)))
    for entry in worst[:arguments.worst]:
        kinds = Counter(net_kind(layout, lanes, name) for name in entry["nets"])
        x1, y1, x2, y2 = entry["box"]
        print(f"({x1:.2f}, {y1:.2f}) - ({x2:.2f}, {y2:.2f}) {entry['direction'].lower()} layer {entry['layer']}: "
              f"usage {entry['usage']} of {entry['capacity']}; nets: "
              + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    every = Counter(net_kind(layout, lanes, name) for entry in inside for name in entry["nets"])
    print("net crossings in the field's listed gcells: "
          + ", ".join(f"{kind} {count}" for kind, count in every.most_common()))


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        print(f"congestion_map: {error.code}", file=sys.stderr)
        sys.exit(1)
