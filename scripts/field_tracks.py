#!/usr/bin/env python3
"""M7 tracks over the south pin field: usage: field_tracks.py TECH.lef SLICE.lef ROUTED.def [--field 185 350] [--slices u_slice5 u_slice6]"""
import argparse
import re
import sys
from collections import Counter, defaultdict

LANE_PORT = re.compile(r"^(req_|ret_)")
REPEATER = re.compile(r"^(BUF|HB|INV)")
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "BLOCKAGES", "GROUPS", "REGIONS",
                    "PROPERTYDEFINITIONS", "FILLS", "STYLES", "SCANCHAINS"}
READ_SECTIONS = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
          "TRACKS", "GCELLGRID"}


class DefError(SystemExit):
    pass


def fail(path, number, message):
    raise DefError(f"{path}:{number}: {message}")


class Layout:
    """Components, pins, supply wires and signal wires of one DEF."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.tracks = {}
        self.rows = []
        self.components = {}
        self.pins = {}
        self.special_wires = []
        self.nets = {}
        self.read()

    def read(self):
        section = None
        skipping = None
        statement = []
        start = 0
        try:
            file = open(self.path)
        except OSError as error:
            raise DefError(f"{self.path}: {error.strerror}")
        with file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if skipping:
                    if words[:2] == ["END", skipping]:
                        skipping = None
                    continue
                if section:
                    if words[:2] == ["END", section]:
                        if statement:
                            fail(self.path, number, f"statement from line {start} has no ';'")
                        section = None
                        continue
                    if not statement:
                        start = number
                    statement.extend(words)
                    if statement[-1] == ";":
                        self.statement(section, statement[:-1], start)
                        statement = []
                    continue
                keyword = words[0]
                if keyword in READ_SECTIONS:
                    section = keyword
                elif keyword in SKIPPED_SECTIONS:
                    skipping = keyword
                elif keyword == "END" and words[1:] == ["DESIGN"]:
                    break
                elif keyword in HEADER:
                    if words[-1] != ";":
                        fail(self.path, number, f"{keyword} statement not on one line")
                    self.header(words[:-1], number)
                else:
                    fail(self.path, number, f"unknown statement {keyword}")
            else:
                fail(self.path, number, "no END DESIGN")
        if self.units is None or self.die is None:
            raise DefError(f"{self.path}: no UNITS or DIEAREA")

    def header(self, words, number):
        if words[0] == "UNITS":
            self.units = int(words[3])
        elif words[0] == "DIEAREA":
            self.die = [int(words[i]) for i in (2, 3, 6, 7)]
        elif words[0] == "ROW":
            if len(words) < 12 or words[6] != "DO" or words[10] != "STEP":
                fail(self.path, number, "ROW statement not understood")
            self.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] == "TRACKS":
            if len(words) != 9 or words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
                fail(self.path, number, "TRACKS statement not understood")
            self.tracks[(words[8], words[1])] = (int(words[2]), int(words[4]), int(words[6]))

    def statement(self, section, words, number):
        if words[0] != "-" or len(words) < 2:
            fail(self.path, number, f"{section} statement does not start with '- NAME'")
        try:
            if section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            else:
                self.net(section, words)
        except (ValueError, IndexError, KeyError) as error:
            fail(self.path, number, f"{section} statement of {words[1]} not understood ({error})")

    def component(self, words):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError("placement")
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        self.components[name] = (master, place)

    def pin(self, words):
        name = words[1]
        pin = {"net": None, "direction": None, "shapes": []}
        rects = []
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                raise ValueError(f"'{word}'")
            key = words[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = words[index + 2]
                index += 3
            elif key in ("PORT", "SPECIAL"):
                index += 2
            elif key == "LAYER":
                box = [int(words[index + i]) for i in (4, 5, 8, 9)]
                rects.append((words[index + 2], box))
                index += 11
            elif key in ("PLACED", "FIXED"):
                x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                for layer, (x1, y1, x2, y2) in rects:
                    corners = [rotate(orient, x1, y1), rotate(orient, x2, y2)]
                    xs = sorted(c[0] + x for c in corners)
                    ys = sorted(c[1] + y for c in corners)
                    pin["shapes"].append((layer, (xs[0], ys[0], xs[1], ys[1])))
                rects = []
                index += 7
            else:
                raise ValueError(f"'+ {key}'")
        if rects:
            raise ValueError("pin shapes without placement")
        self.pins[name] = pin

    def net(self, section, words):
        name = words[1]
        terms = []
        wires = []
        index = 2
        while index < len(words) and words[index] == "(":
            terms.append((words[index + 1], words[index + 2]))
            if words[index + 3] != ")":
                raise ValueError("connection")
            index += 4
        special = section == "SPECIALNETS"
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.path_wires(words, index + 2, special, wires)
            elif word == "NEW":
                index = self.path_wires(words, index + 1, special, wires)
            elif word == "+" and words[index + 1] in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"):
                index += 3
            else:
                raise ValueError(f"'{word}'")
        if special:
            self.special_wires.extend((name,) + wire for wire in wires)
        else:
            self.nets[name] = {"terms": terms, "wires": wires}

    def path_wires(self, words, index, special, wires):
        """One routing path; returns the index of the word after it."""
        layer = words[index]
        index += 1
        width = 0
        if special:
            width = int(words[index])
            index += 1
        last = None
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            if word in ("+", "NEW"):
                return index
            if word in ("TAPER", "VIRTUAL"):
                index += 1
            elif word in ("TAPERRULE", "MASK"):
                index += 2
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    wires.append((layer, width, last[0], last[1], x, y))
                last = (x, y)
                index = end + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(words[index + i]) for i in (2, 3, 4, 5))
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise ValueError("RECT")
                wires.append((layer, -1, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index += 7
            elif re.match(r"^[A-Za-z_][\w\-\[\]\.]*$", word):
                index += 1
            else:
                raise ValueError(f"'{word}' in a path")
        return index


def rotate(orient, x, y):
    turns = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x)}
    if orient not in turns:
        raise ValueError(f"pin orientation {orient}")
    return turns[orient]


def layer_rules(path, layer):
    """Minimum width and the width-to-spacing table of one routing layer."""
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    if not block:
        raise DefError(f"{path}: no layer {layer}")
    body = block.group(1)
    width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH ([\d.\s]+?)\s+(WIDTH .*?);", body, re.S)
    if not width or not table:
        raise DefError(f"{path}: {layer} has no WIDTH or no SPACINGTABLE")
    runs = table.group(1).split()
    rows = []
    for row in re.findall(r"WIDTH ([\d.]+)((?:\s+[\d.]+)+)", table.group(2)):
        spacings = row[1].split()
        if len(spacings) != len(runs):
            raise DefError(f"{path}: {layer} spacing table row WIDTH {row[0]} has {len(spacings)} entries")
        # Straps run the whole field, so the longest parallel run applies.
        rows.append((float(row[0]), float(spacings[-1])))
    return float(width.group(1)), rows


def spacing_for(rows, width):
    return max(spacing for threshold, spacing in rows if width >= threshold - 1e-9)


def slice_size(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    size = re.search(r"MACRO atu_slice.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S)
    if not size:
        raise DefError(f"{path}: no SIZE of atu_slice")
    return float(size.group(1)), float(size.group(2))


def lane_nets(layout):
    """Nets of each lane port and of the repeaters chained on it, up to the first logic."""
    drives = defaultdict(dict)
    for name, net in layout.nets.items():
        for instance, pin in net["terms"]:
            drives[instance][pin] = name
    lanes = set()
    for port, pin in layout.pins.items():
        if not LANE_PORT.match(port):
            continue
        todo = [pin["net"]]
        while todo:
            name = todo.pop()
            if name in lanes or name not in layout.nets:
                continue
            lanes.add(name)
            for instance, term in layout.nets[name]["terms"]:
                if instance == "PIN":
                    continue
                master = layout.components[instance][0]
                if not REPEATER.match(master):
                    continue
                if pin["direction"] == "INPUT" and term == "A":
                    todo.append(drives[instance].get("Y"))
                elif pin["direction"] == "OUTPUT" and term == "Y":
                    todo.append(drives[instance].get("A"))
    return lanes


def regions(layout, size, field, slice_names):
    units = layout.units
    boxes = {}
    for name in slice_names:
        if name not in layout.components or layout.components[name][1] is None:
            raise DefError(f"{layout.path}: no placed {name}")
        x, y, orient = layout.components[name][1]
        if orient not in ("N", "S", "FN", "FS"):
            raise DefError(f"{layout.path}: {name} is turned ({orient})")
        boxes[name] = (x, y, x + round(size[0] * units), y + round(size[1] * units))
    bottom = min(box[1] for box in boxes.values())
    top = max(box[3] for box in boxes.values())
    boxes["field"] = (round(field[0] * units), bottom, round(field[1] * units), top)
    return boxes


def classify(layout, lanes, min_width, rows, boxes, layer="M7"):
    if (layer, "X") not in layout.tracks:
        raise DefError(f"{layout.path}: no vertical {layer} tracks")
    first, count, step = layout.tracks[(layer, "X")]
    units = layout.units
    half_wire = round(min_width * units / 2)

    def track_range(low, high, strict):
        """Indices of tracks whose x lies between low and high."""
        start = max(0, -(-(low - first) // step))
        end = min(count - 1, (high - first) // step)
        found = [i for i in range(start, end + 1) if not strict or low < first + i * step < high]
        return found

    results = {}
    for region, (x1, y1, x2, y2) in boxes.items():
        tracks = set(track_range(x1, x2, False))
        power = set()
        for _net, wire_layer, width, ax, ay, bx, by in layout.special_wires:
            if wire_layer != layer or width <= 0 or max(ay, by) <= y1 or min(ay, by) >= y2:
                continue
            if ax != bx:
                raise DefError(f"{layout.path}: {layer} strap not vertical at ({ax}, {ay})")
            keep = round((width / units / 2 + spacing_for(rows, width / units)) * units) + half_wire
            power |= set(track_range(ax - keep, ax + keep, True))
        pins = Counter()
        for port, pin in layout.pins.items():
            if not LANE_PORT.match(port):
                continue
            for shape_layer, (px1, _py1, px2, _py2) in pin["shapes"]:
                if shape_layer != layer:
                    continue
                if (px1 + px2 - 2 * first) % (2 * step):
                    raise DefError(f"{layout.path}: pin {port} is off the {layer} tracks")
                index = (px1 + px2 - 2 * first) // (2 * step)
                if index in tracks:
                    pins[index] += 1
        lane_tracks, other_tracks = set(), set()
        for name, net in layout.nets.items():
            target = lane_tracks if name in lanes else other_tracks
            for wire_layer, _width, ax, ay, bx, by in net["wires"]:
                if wire_layer != layer or max(ay, by) <= y1 or min(ay, by) >= y2:
                    continue
                low, high = min(ax, bx), max(ax, bx)
                if low == high:
                    target |= tracks & set(track_range(low, high, False))
                else:
                    target |= tracks & set(track_range(low - half_wire, high + half_wire, True))
        taken = tracks & power
        lane_only = (lane_tracks & tracks) - taken
        other_only = (other_tracks & tracks) - taken - lane_only
        results[region] = {
            "tracks": len(tracks),
            "lane pins": sum(pins.values()),
            "pin tracks": len(pins),
            "power": len(taken),
            "lane wires": len(lane_only),
            "other wires": len(other_only),
            "free": len(tracks - taken - lane_only - other_only),
            "wires on straps": len((lane_tracks | other_tracks) & taken),
        }
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tech_lef")
    parser.add_argument("slice_lef")
    parser.add_argument("layout")
    parser.add_argument("--field", nargs=2, type=float, default=[185.0, 350.0])
    parser.add_argument("--slices", nargs="+", default=["u_slice5", "u_slice6"])
    arguments = parser.parse_args()

    min_width, rows = layer_rules(arguments.tech_lef, "M7")
    size = slice_size(arguments.slice_lef)
    layout = Layout(arguments.layout)
    lanes = lane_nets(layout)
    if not lanes:
        raise DefError(f"{arguments.layout}: no nets of req_ or ret_ ports")
    boxes = regions(layout, size, arguments.field, arguments.slices)
    results = classify(layout, lanes, min_width, rows, boxes)

    units = layout.units
    print(f"{arguments.layout}: {len(lanes)} lane nets; M7 wire {min_width} um, "
          f"spacing by width {rows}")
    columns = list(boxes)
    print("region".ljust(16) + "".join(name.rjust(12) for name in columns))
    print("x from-to um".ljust(16) + "".join(
        f"{boxes[n][0] / units:.1f}-{boxes[n][2] / units:.1f}".rjust(12) for n in columns))
    for key in results[columns[0]]:
        print(key.ljust(16) + "".join(str(results[n][key]).rjust(12) for n in columns))


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        print(f"field_tracks: {error.code}", file=sys.stderr)
        sys.exit(1)
