#!/usr/bin/env python3
"""Cells in the south rows under the pin field: usage: field_cells.py ROUTED.def SLICE.lef CELLS.lef [CELLS.lef ...] [--field 185 350] [--slices u_slice5 u_slice6]"""
import argparse
import re
import sys
from collections import Counter, defaultdict

from field_tracks import DefError, Layout, lane_nets, slice_size

KINDS = [
    ("port buffer", r"^(input|output)\d+$"),
    ("load_slew", r"^load_slew\d+$"),
    ("rebuffer", r"^rebuffer\d+$"),
    ("hold", r"^hold\d+$"),
    ("split", r"^split\d+$"),
    ("max_length", r"^max_length\d+$"),
    ("wire", r"^wire\d+$"),
    ("remap", r"^remap\d+$"),
    ("clock", r"^(clkbuf|clkload|clock_)"),
    ("tap", r"^(TAP_|PHY_EDGE)"),
    ("filler", r"^FILLER_"),
    ("synthesis", r"^(_\d+_$|u_)"),
]
PLACES = ["port", "slice", "spine", "south rows", "elsewhere"]


def kind_of(name, master):
    for kind, pattern in KINDS:
        if re.match(pattern, name):
            if kind == "filler" and master.startswith("DECAP"):
                return "decap"
            return kind
    raise DefError(f"cell {name} ({master}) fits no kind")


def outputs_of(paths):
    """Output pins of every cell in the LEFs."""
    outputs = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}")
        macros = re.findall(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.M | re.S)
        if not macros:
            raise DefError(f"{path}: no MACRO")
        for master, body in macros:
            pins = re.findall(r"^\s*PIN (\S+)\s+DIRECTION (\w+)", body, re.M)
            outputs[master] = {pin for pin, direction in pins if direction == "OUTPUT"}
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("slice_lef")
    parser.add_argument("cell_lefs", nargs="+")
    parser.add_argument("--field", nargs=2, type=float, default=[185.0, 350.0])
    parser.add_argument("--slices", nargs="+", default=["u_slice5", "u_slice6"])
    arguments = parser.parse_args()

    outputs = outputs_of(arguments.cell_lefs)
    height = slice_size(arguments.slice_lef)[1]
    layout = Layout(arguments.layout)
    lanes = lane_nets(layout)
    units = layout.units

    # Row band under the slices, and the spine between the slice rows
    slices = {name: place for name, (master, place) in layout.components.items() if master == "atu_slice"}
    for name in arguments.slices:
        if name not in slices:
            raise DefError(f"{arguments.layout}: no slice {name}")
    south_top = min(slices[name][1] for name in arguments.slices)
    row_height = min(b[2] - a[2] for a, b in zip(sorted(layout.rows, key=lambda r: r[2]),
                                                  sorted(layout.rows, key=lambda r: r[2])[1:]))
    band = [row for row in layout.rows if row[2] + row_height <= south_top]
    if not band:
        raise DefError(f"{arguments.layout}: no rows below {arguments.slices}")
    band_bottom = min(row[2] for row in band)
    band_top = max(row[2] for row in band) + row_height
    north_bottom = min(place[1] for place in slices.values() if place[1] > south_top)
    spine = (south_top + round(height * units), north_bottom)
    west, east = (round(value * units) for value in arguments.field)

    def place_of(instance):
        if instance == "PIN":
            return "port"
        master, place = layout.components[instance]
        if master == "atu_slice":
            return "slice"
        if spine[0] < place[1] < spine[1]:
            return "spine"
        if place[1] < band_top:
            return "south rows"
        return "elsewhere"

    drivers = defaultdict(list)
    for name, net in layout.nets.items():
        for instance, pin in net["terms"]:
            drivers[instance].append((pin, name))

    counts = Counter()
    on_lanes = Counter()
    reach = defaultdict(Counter)
    for name, (master, place) in layout.components.items():
        if place is None or master == "atu_slice":
            continue
        x, y, _orient = place
        if not (west <= x <= east and band_bottom <= y < band_top):
            continue
        kind = kind_of(name, master)
        counts[kind] += 1
        if master not in outputs:
            if kind in ("tap", "filler", "decap"):
                continue
            raise DefError(f"{master} of {name} is in no cell LEF")
        driven = [net for pin, net in drivers[name] if pin in outputs[master]]
        if any(net in lanes for net in driven):
            on_lanes[kind] += 1
        for net in driven:
            loads = {place_of(instance) for instance, pin in layout.nets[net]["terms"] if instance != name}
            for where in PLACES:
                if where in loads:
                    reach[kind][where] += 1
                    break

    print(f"{arguments.layout}: rows {band_bottom / units:.2f} to {band_top / units:.2f} um "
          f"({len(band)} rows), x {arguments.field[0]} to {arguments.field[1]} um, "
          f"spine {spine[0] / units:.2f} to {spine[1] / units:.2f} um")
    print("kind".ljust(14) + "cells".rjust(7) + "lanes".rjust(7) + "".join(where.rjust(12) for where in PLACES))
    order = [kind for kind, _pattern in KINDS] + ["decap"]
    for kind in order:
        if counts[kind]:
            print(kind.ljust(14) + str(counts[kind]).rjust(7) + str(on_lanes[kind]).rjust(7)
                  + "".join(str(reach[kind][where]).rjust(12) for where in PLACES))
    print("total".ljust(14) + str(sum(counts.values())).rjust(7))


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        print(f"field_cells: {error.code}", file=sys.stderr)
        sys.exit(1)
