#!/usr/bin/env python3
"""Sum the SLVT cells of routed slices by unit, kind and path, with their leakage.

Each run is NAME=FOLDER, where FOLDER holds paths.tsv (scripts/vt_paths.tcl), the power
report instances.tsv of the same layout, and its placed and clock-tree DEFs (place.def,
cts.def), which give the stage at which each cell became SLVT. A named cell belongs to the
unit of its instance path. A cell that synthesis or repair named (_123_, rebuffer12, remap3) has no
unit in its name, so it is counted in the unit of the end point of the worst setup path
through it, or in the top level where that path ends at a port.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from path_groups import group

UNITS = ("u_in", "u_window", "u_tree", "u_accumulate", "u_bank")
KINDS = ("clock buffers and gates", "hold buffers", "repair buffers", "registers", "logic")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
REPAIR = re.compile(r"^(rebuffer|split|wire|max_length|input|output|place|load_slew|max_cap)\d")
SLACK_BINS = ((50.0, "below 50 ps"), (100.0, "50 to 100 ps"), (200.0, "100 to 200 ps"),
              (float("inf"), "200 ps or more"))


def unit_of(name):
    first = name.split(".", 1)[0]
    return first if first in UNITS else "top level"


def kind_of(instance, master):
    if master.startswith("ICG") or re.match(r"^(clkbuf|clkload|clkinv|cts)", instance):
        return "clock buffers and gates"
    if re.match(r"^hold\d", instance):
        return "hold buffers"
    if REPAIR.match(instance):
        return "repair buffers"
    if SEQUENTIAL.match(master):
        return "registers"
    return "logic"


def read_masters(path):
    text = Path(path).read_text()
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not block:
        raise SystemExit(f"{path}: no COMPONENTS section")
    return {name.replace("\\", ""): master
            for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", block.group(1), re.M)}


def stage_of(instance, placed, clocked):
    if placed.get(instance, "").endswith("_SL"):
        return "SLVT after placement"
    if instance not in placed and clocked.get(instance, "").endswith("_SL"):
        return "added at the clock tree stage"
    if clocked.get(instance, "").endswith("_SL"):
        return "swapped at the clock tree stage"
    return "SLVT at routing"


def read_run(folder):
    power, masters = {}, defaultdict(list)
    with open(folder / "instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            raise SystemExit(f"{folder}/instances.tsv: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[4])
            masters[fields[1]].append(float(fields[4]))
    placed = read_masters(folder / "place.def")
    clocked = read_masters(folder / "cts.def")
    cells = []
    with open(folder / "paths.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "slack_ps", "start", "end", "enable_slack_ps"]:
            raise SystemExit(f"{folder}/paths.tsv: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"{folder}/paths.tsv:{number}: unparsed line")
            instance, master, slack, start, end, enable_slack = fields
            if instance not in power:
                raise SystemExit(f"{folder}: {instance} is not in the power report")
            named = not re.match(r"^(_\d+_|[a-z_]+\d+)$", instance)
            unit = unit_of(instance) if named else (unit_of(group(end)) if end else "top level")
            cells.append({
                "instance": instance, "master": master, "unit": unit,
                "kind": kind_of(instance, master),
                "slack": float(slack) if slack else None,
                "path": f"{group(start)} -> {group(end)}" if end else "unconstrained",
                "leakage_uw": power[instance] * 1e6,
                "enable": "feeds a clock gate enable" if enable_slack else "feeds no clock gate enable",
                "stage": stage_of(instance, placed, clocked),
            })
    if not cells:
        raise SystemExit(f"{folder}: no SLVT cells")
    # The same cells at RVT, each at the mean leakage of its RVT master in this report
    for cell in cells:
        twin = masters.get(cell["master"].replace("_ASAP7_75t_SL", "_ASAP7_75t_R"))
        cell["rvt_uw"] = sum(twin) / len(twin) * 1e6 if twin else None
    total_leakage = sum(value for value in power.values()) * 1e6
    cell_leakage = sum(sum(values) for master, values in masters.items() if "_ASAP7_75t_" in master) * 1e6
    return cells, (total_leakage, cell_leakage)


def table(title, runs, key, order=None):
    names = list(runs)
    counts = {name: Counter() for name in names}
    leakage = {name: defaultdict(float) for name in names}
    for name, (cells, _) in runs.items():
        for cell in cells:
            counts[name][key(cell)] += 1
            leakage[name][key(cell)] += cell["leakage_uw"]
    rows = order or sorted(set().union(*counts.values()), key=lambda row: -counts[names[-1]][row])
    width = max(len(row) for row in rows + [title]) + 2
    print(f"{title:<{width}}" + "".join(f"{name + ' cells':>20}{'uW':>8}" for name in names))
    for row in rows:
        print(f"{row:<{width}}" + "".join(f"{counts[name][row]:>20d}{leakage[name][row]:>8.2f}" for name in names))
    print(f"{'total':<{width}}" + "".join(
        f"{sum(counts[name].values()):>20d}{sum(leakage[name].values()):>8.2f}" for name in names))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER, oldest first")
    parser.add_argument("--paths", type=int, default=12, help="path groups listed")
    args = parser.parse_args()

    runs = {}
    for item in args.runs:
        name, _, folder = item.partition("=")
        if not folder or not Path(folder).is_dir():
            raise SystemExit(f"{item}: give NAME=FOLDER")
        runs[name] = read_run(Path(folder))

    for name, (cells, (total, standard)) in runs.items():
        slvt = sum(cell["leakage_uw"] for cell in cells)
        print(f"{name}: {len(cells)} SLVT cells leak {slvt:.2f} uW of the slice's {total:.2f} uW, "
              f"{100 * slvt / standard:.0f}% of the standard cells' {standard:.2f} uW")
        twins = [cell for cell in cells if cell["rvt_uw"] is not None]
        print(f"{name}: {len(twins)} of them would leak {sum(c['rvt_uw'] for c in twins):.2f} uW at RVT "
              f"against {sum(c['leakage_uw'] for c in twins):.2f} uW (mean of each RVT master in the report)")
    print()
    table("unit", runs, lambda cell: cell["unit"], list(UNITS) + ["top level"])
    table("kind", runs, lambda cell: cell["kind"], list(KINDS))
    table("stage", runs, lambda cell: cell["stage"],
          ["SLVT after placement", "swapped at the clock tree stage", "added at the clock tree stage",
           "SLVT at routing"])
    table("clock gate enables", runs, lambda cell: cell["enable"],
          ["feeds a clock gate enable", "feeds no clock gate enable"])
    table("slack of the worst path", runs,
          lambda cell: "unconstrained" if cell["slack"] is None
          else next(label for limit, label in SLACK_BINS if cell["slack"] < limit),
          [label for _, label in SLACK_BINS] + ["unconstrained"])
    names = list(runs)
    latest = Counter(cell["path"] for cell in runs[names[-1]][0])
    top = [path for path, _ in latest.most_common(args.paths)]
    print(f"paths with the most SLVT cells in {names[-1]}")
    table("start -> end", runs, lambda cell: cell["path"] if cell["path"] in top else "other paths",
          top + ["other paths"])
    worst = {}
    for cell in runs[names[-1]][0]:
        if cell["slack"] is not None and (cell["path"] not in worst or cell["slack"] < worst[cell["path"]]):
            worst[cell["path"]] = cell["slack"]
    print(f"worst slack of those paths in {names[-1]} (ps)")
    for path in top:
        print(f"  {worst.get(path, float('nan')):7.1f}  {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
