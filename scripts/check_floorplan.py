#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of one level."""

import argparse
import gzip
import re
import sys
import tomllib
from pathlib import Path

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            current = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = words[1]
                elif words[0] == "SIZE" and current:
                    sizes[current] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = None
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)

    components = []
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in block.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components.append({
            "name": name.replace("\\", ""),
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        })

    pins = []
    match = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (match.group(1).split(";\n") if match else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins.append({
            "name": name.group(1).replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        })
    return units, die, rows, components, pins


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def edge_of(pin, die, tolerance):
    x0, y0, x1, y1 = die
    sides = []
    if abs(pin["y"] - y0) <= tolerance:
        sides.append("south")
    if abs(pin["y"] - y1) <= tolerance:
        sides.append("north")
    if abs(pin["x"] - x0) <= tolerance:
        sides.append("west")
    if abs(pin["x"] - x1) <= tolerance:
        sides.append("east")
    return sides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--targets", required=True, help="TOML file of the level's targets")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the level's flow settings (make syntax)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for cell sizes")
    parser.add_argument("--netlist", help="netlist after scan stitching, for the chain count")
    args = parser.parse_args()

    targets = tomllib.loads(Path(args.targets).read_text())
    units, die, rows, components, pins = read_def(args.def_file)
    settings = read_make_settings(args.config)
    sizes = read_lef_sizes(args.lef)
    failures = []
    lines = []

    def check(name, ok, detail):
        lines.append(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            failures.append(name)

    # Outline
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    aspect = width / height
    wanted = targets["aspect_ratio"]
    check("aspect_ratio", abs(aspect - wanted) <= targets["aspect_tolerance"],
          f"{width:.2f} x {height:.2f} um, {aspect:.3f} (target {wanted})")

    # Settings of the flow
    for key, value in targets.get("settings", {}).items():
        check(f"setting {key}", settings.get(key) == str(value), f"{settings.get(key)!r} (target {value!r})")

    # Everything placed
    unplaced = [c["name"] for c in components if c["status"] == "UNPLACED"]
    check("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", first {unplaced[0]}" if unplaced else ""))

    # Utilization of cells and macros over the core
    ignore = re.compile(targets.get("utilization_ignore", r"^(TAPCELL|FILLER|DECAP)"))
    cell_area = 0.0
    missing = set()
    for component in components:
        if ignore.search(component["master"]):
            continue
        size = sizes.get(component["master"])
        if size is None:
            missing.add(component["master"])
            continue
        cell_area += size[0] * size[1]
    core = targets.get("core_margin_um", 0.0)
    core_area = (width - 2 * core) * (height - 2 * core)
    utilization = 100.0 * cell_area / core_area
    low, high = targets["utilization_pct"]
    check("utilization", not missing and low <= utilization <= high,
          f"{utilization:.1f}% of the core (bounds {low} to {high})" + (f", no size for {sorted(missing)[:3]}" if missing else ""))

    # Macros: count, orientation, side and channels
    macro_target = targets.get("macros")
    if macro_target:
        macros = [c for c in components if re.fullmatch(macro_target["master"], c["master"])]
        check("macro count", len(macros) == macro_target["count"], f"{len(macros)} (target {macro_target['count']})")
        orientations = sorted({DEF_ORIENT[m["orient"]] for m in macros if m["orient"]})
        allowed = macro_target["orientations"]
        check("macro orientation", all(o in allowed for o in orientations), f"{orientations} (allowed {allowed})")
        for rule in macro_target.get("placements", []):
            chosen = [m for m in macros if re.fullmatch(rule["instance"], m["name"])]
            bad = [m["name"] for m in chosen if DEF_ORIENT[m["orient"]] != rule["orientation"]]
            check(f"orientation of {rule['instance']}", chosen and not bad,
                  f"{len(chosen)} instances, {len(bad)} not {rule['orientation']}")
        sequence = macro_target.get("orientation_sequence")
        if sequence and macros:
            along = [DEF_ORIENT[m["orient"]] for m in sorted(macros, key=lambda m: (m["y"], m["x"]))]
            expected = (sequence * len(along))[:len(along)]
            check("macro pairs", along == expected, f"{along} along the row (pattern {sequence})")
        if macro_target.get("edge") == "north" and macros:
            macro_height = sizes[macros[0]["master"]][1]
            gaps = [die[3] / units - core - (m["y"] / units + macro_height) for m in macros]
            check("macros on the north edge", max(gaps) <= macro_target["edge_gap_um"],
                  f"largest gap to the core's north edge {max(gaps):.2f} um")
        if "max_channel_um" in macro_target and macros:
            macro_width, macro_height = sizes[macros[0]["master"]]
            channels = []
            for row_y in sorted({m["y"] for m in macros}):
                row = sorted((m for m in macros if m["y"] == row_y), key=lambda m: m["x"])
                channels += [(b["x"] - a["x"]) / units - macro_width for a, b in zip(row, row[1:])]
            wide = [c for c in channels if c > macro_target["max_channel_um"] + 0.01]
            check("channels between macros", not wide,
                  f"widest {max(channels) if channels else 0:.2f} um (at most {macro_target['max_channel_um']})")

    # Keep-outs: no standard cell inside a macro's halo
    halo = targets.get("halo_um")
    if halo and macro_target:
        boxes = []
        for m in macros:
            w, h = sizes[m["master"]]
            if m["orient"] in ("W", "E", "FW", "FE"):
                w, h = h, w
            x, y = m["x"] / units, m["y"] / units
            boxes.append((x - halo, y - halo, x + w + halo, y + h + halo))
        intruders = []
        for component in components:
            if component in macros or component["x"] is None or ignore.search(component["master"]):
                continue
            size = sizes.get(component["master"])
            if not size:
                continue
            x0, y0 = component["x"] / units, component["y"] / units
            x1, y1 = x0 + size[0], y0 + size[1]
            for bx0, by0, bx1, by1 in boxes:
                if x0 < bx1 - 1e-3 and x1 > bx0 + 1e-3 and y0 < by1 - 1e-3 and y1 > by0 + 1e-3:
                    intruders.append(component["name"])
                    break
        check("macro keep-out", not intruders,
              f"{len(intruders)} cells within {halo} um of a macro" + (f", first {intruders[0]}" if intruders else ""))

    # Pins: sides, layers and the clock pin
    signal_pins = [p for p in pins if p["use"] not in ("POWER", "GROUND")]
    unplaced_pins = [p["name"] for p in signal_pins if p["x"] is None]
    check("pins placed", not unplaced_pins, f"{len(unplaced_pins)} unplaced")
    tolerance = targets.get("pin_edge_tolerance_um", 1.0) * units
    for rule in targets.get("pins", []):
        chosen = [p for p in signal_pins if re.fullmatch(rule["name"], p["name"].split("[")[0]) and p["x"] is not None]
        bad_side = [p["name"] for p in chosen if rule["edge"] not in edge_of(p, die, tolerance)]
        detail = f"{len(chosen)} pins, {len(bad_side)} off the {rule['edge']} edge"
        ok = bool(chosen) and not bad_side
        if "layer" in rule:
            bad_layer = [p["name"] for p in chosen if p["layer"] != rule["layer"]]
            detail += f", {len(bad_layer)} not on {rule['layer']}"
            ok = ok and not bad_layer
        if "within_um" in rule:
            cx0, cy0, cx1, cy1 = rule["within_um"]
            outside = [p["name"] for p in chosen
                       if not (cx0 <= p["x"] / units <= cx1 and cy0 <= p["y"] / units <= cy1)]
            detail += f", {len(outside)} outside x {cx0}..{cx1} y {cy0}..{cy1} um"
            ok = ok and not outside
        check(f"pins {rule['name']}", ok, detail + (f", first {bad_side[0]}" if bad_side else ""))
    top_layer = targets["top_pin_layer"]
    layer_number = lambda name: int(re.sub(r"\D", "", name or "0") or 0)
    high_pins = [p["name"] for p in signal_pins if layer_number(p["layer"]) > layer_number(top_layer)]
    check("pin layers", not high_pins, f"{len(high_pins)} signal pins above {top_layer}")

    # Scan: every register a scan flop, and the chain count once stitched
    scan = targets.get("scan")
    if scan:
        flops = [c for c in components if re.match(scan["flop_pattern"], c["master"])]
        plain = [c["name"] for c in flops if not re.match(scan["scan_pattern"], c["master"])]
        check("scan flops", flops and not plain,
              f"{len(flops) - len(plain)} of {len(flops)} registers are scan flops" + (f", first plain {plain[0]}" if plain else ""))
        if args.netlist:
            netlist = Path(args.netlist).read_text()
            chains = len(set(re.findall(r"\.SI\(\s*\\?(scan_in\[\d+\])", netlist)))
            check("scan chains", chains == scan["chains"], f"{chains} chains start at scan_in (target {scan['chains']})")

    print("\n".join(lines))
    if failures:
        print(f"FLOORPLAN FAIL: {len(failures)} of {len(lines)} checks failed")
        return 1
    print(f"FLOORPLAN PASS: {len(lines)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
