#!/usr/bin/env python3
"""Picture of a static IR drop: the drop at every instance's supply terminal.

Reads the voltage file of an IR analysis (instance, terminal, layer, x, y, voltage) and
the layout's DEF for the slices' places, and writes a PNG in which each slice is filled
with its own drop and each standard cell is a dot. Colour runs from blue (no drop) to red
(the scale's top, the level's limit unless given).
"""
import argparse
import re
import struct
import zlib

import numpy as np

SLICE_SIZE = (121.68, 87.188)


def read_voltages(path, net, supply):
    drops = []
    with open(path) as file:
        next(file)
        for line in file:
            name, _terminal, _layer, x, y, volts = line.rstrip("\n").split(",")
            drop = supply - float(volts) if net == "VDD" else float(volts)
            drops.append((name, float(x), float(y), drop))
    if not drops:
        raise SystemExit(f"{path}: no voltages")
    return drops


def read_layout(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    slices = {name: (int(x) / units, int(y) / units)
              for name, x, y in re.findall(r"- (u_slice\d) atu_slice \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text)}
    if not slices:
        raise SystemExit(f"{path}: no slices")
    return die, slices


def colour(value):
    value = min(max(value, 0.0), 1.0)
    stops = np.array([[0, 40, 160], [0, 170, 220], [60, 200, 60], [250, 220, 0], [230, 30, 20]], float)
    position = value * (len(stops) - 1)
    low = int(min(position, len(stops) - 2))
    part = position - low
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("layout")
    parser.add_argument("png")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale-pct", type=float, default=2.5)
    parser.add_argument("--pixels-per-um", type=float, default=2.0)
    arguments = parser.parse_args()

    drops = read_voltages(arguments.voltages, arguments.net, arguments.supply)
    die, slices = read_layout(arguments.layout)
    scale = arguments.scale_pct / 100 * arguments.supply
    ppu = arguments.pixels_per_um
    width, height = int(die[2] * ppu) + 1, int(die[3] * ppu) + 1
    image = np.full((height, width, 3), 255, np.uint8)

    by_name = {name: drop for name, _x, _y, drop in drops}
    for name, (x, y) in slices.items():
        left, bottom = int(x * ppu), int(y * ppu)
        right, top = int((x + SLICE_SIZE[0]) * ppu), int((y + SLICE_SIZE[1]) * ppu)
        image[height - top:height - bottom, left:right] = colour(by_name[name] / scale)
        image[height - top:height - bottom, [left, right - 1]] = 0
        image[[height - top, height - bottom - 1], left:right] = 0

    for name, x, y, drop in drops:
        if name in slices:
            continue
        column, row = int(x * ppu), height - 1 - int(y * ppu)
        image[max(row - 1, 0):row + 1, max(column - 1, 0):column + 1] = colour(drop / scale)

    write_png(arguments.png, image)
    worst = max(drops, key=lambda item: item[3])
    print(f"{arguments.net}: worst {worst[3] * 1000:.2f} mV ({worst[3] / arguments.supply * 100:.2f}%) at {worst[0]}, "
          f"scale top {arguments.scale_pct}%")


if __name__ == "__main__":
    main()
