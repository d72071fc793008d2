#!/usr/bin/env python3
"""Hold the hand-off read-back's worst slack to sign-off's own figure of the same mode and corner."""

import argparse
import json
import re
import sys
from pathlib import Path

READBACK = re.compile(
    r"^(?P<level>\S+) (?P<mode>\S+) (?P<corner>\S+) (?P<revision>\S+): "
    r"setup WNS (?P<setup>-?[0-9]+\.[0-9]+) ps .*, hold WNS (?P<hold>-?[0-9]+\.[0-9]+) ps "
)
FIGURE = re.compile(r"^(setup|hold)_slack_(.+)_([A-Z]+)_ns$")


def signoff_figures(record, problems):
    if not record.is_file():
        problems.append(f"{record}: missing")
        return {}
    try:
        figures = json.loads(record.read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        problems.append(f"{record}: no figures ({error})")
        return {}
    found = {}
    for key, value in figures.items():
        match = FIGURE.match(key)
        if not match:
            continue
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            problems.append(f"{record}: {key} is {value!r}, not a number")
            continue
        check, mode, corner = match.groups()
        found[(mode, corner, check)] = value * 1000.0
    if not found:
        problems.append(f"{record}: no setup or hold slack of any mode and corner")
    return found


def readback_figures(path, level, mode, corner, revision, problems):
    if not path.is_file():
        problems.append(f"{path}: missing")
        return None
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    match = READBACK.match(lines[0]) if len(lines) == 1 else None
    if not match:
        problems.append(f"{path}: no single read-back line with setup and hold WNS")
        return None
    if match.group("level", "mode", "corner", "revision") != (level, mode, corner, revision):
        problems.append(f"{path}: the line is of {' '.join(match.group('level', 'mode', 'corner', 'revision'))}")
        return None
    return {"setup": float(match.group("setup")), "hold": float(match.group("hold"))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--readback", type=Path, required=True, help="folder of the read-back, one subfolder a revision")
    parser.add_argument("--signoff", type=Path, required=True, help="folder of the sign-off runs, one subfolder a configuration")
    parser.add_argument("--revisions", nargs="+", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="hand-off corner=sign-off corner, slow=SS")
    parser.add_argument("--limit", type=float, default=0.5, help="ps that a read-back slack may exceed sign-off's")
    parser.add_argument("--table", type=Path, help="tab-separated copy of the table")
    arguments = parser.parse_args()

    corners = dict(pair.split("=", 1) for pair in arguments.corners)
    wanted = {(mode, corners[corner]) for mode in arguments.modes for corner in corners}
    problems = []
    rows = []
    for revision in arguments.revisions:
        for level in arguments.levels:
            config = level if revision == "base" else f"{level}_{revision}"
            record = arguments.signoff / config / "report.json"
            figures = signoff_figures(record, problems)

            # Every mode and corner that sign-off reports must be read back
            for mode, corner, check in sorted(figures):
                if (mode, corner) not in wanted:
                    problems.append(f"{record}: sign-off reports {check} of {mode} at {corner}, which the hand-off does not read back")

            for mode in arguments.modes:
                for corner, signoff_corner in corners.items():
                    path = arguments.readback / revision / f"{level}_{mode}_{corner}.txt"
                    readback = readback_figures(path, level, mode, corner, revision, problems)
                    row = [revision, level, mode, signoff_corner]
                    verdict = "PASS"
                    for check in ("setup", "hold"):
                        signoff = figures.get((mode, signoff_corner, check))
                        if signoff is None and figures:
                            problems.append(f"{record}: no {check}_slack_{mode}_{signoff_corner}_ns")
                        if readback is None or signoff is None:
                            row += ["-", "-" if signoff is None else f"{signoff:.1f}", "-"]
                            verdict = "FAIL"
                            continue
                        better = readback[check] - signoff
                        row += [f"{readback[check]:.1f}", f"{signoff:.1f}", f"{round(better, 1) + 0.0:+.1f}"]
                        if better > arguments.limit:
                            problems.append(f"{revision} {level} {mode} {signoff_corner}: read-back {check} "
                                            f"{readback[check]:.1f} ps is {better:.1f} ps better than sign-off's {signoff:.1f} ps")
                            verdict = "FAIL"
                    rows.append(row + [verdict])

    header = ["revision", "level", "mode", "corner", "setup read-back", "setup sign-off", "better by",
              "hold read-back", "hold sign-off", "better by", "verdict"]
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    if arguments.table:
        arguments.table.write_text("".join("\t".join(row) + "\n" for row in [header] + rows))

    for problem in problems:
        print(problem)
    failed = bool(problems) or any(row[-1] != "PASS" for row in rows)
    print(f"HANDOFF AGAINST SIGNOFF {'FAIL' if failed else 'PASS'}: {len(rows)} read-backs, "
          f"limit {arguments.limit} ps, {len(problems)} problems")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
