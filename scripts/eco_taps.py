"""Table and summary of the ECO top's new input pins, from the setup and hold runs of eco_taps.tcl."""

import argparse
import csv
import sys
from collections import Counter

PLACE_COLUMNS = ["cell", "pin", "master", "net", "tapped", "from", "copy", "driver", "distance_um"]


def read_run(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


def slack(row, column):
    return None if row[column] == "none" else float(row[column])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="pin table of the run at SS")
    parser.add_argument("--hold", required=True, help="pin table of the run at FF")
    parser.add_argument("--database", required=True)
    parser.add_argument("--log", required=True, help="the ECO stage's log")
    parser.add_argument("--spef", nargs=3, action="append", metavar=("CORNER", "KIND", "PATH"), default=[])
    parser.add_argument("--table", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--period", required=True, help="core period of the run in ps")
    options = parser.parse_args()

    setup_rows = read_run(options.setup)
    hold_rows = read_run(options.hold)
    problems = []
    if not setup_rows:
        problems.append(f"no pin in {options.setup}")

    # Both runs read the same database, so they must list the same pins on the same nets.
    if [[row[c] for c in PLACE_COLUMNS] for row in setup_rows] != \
            [[row[c] for c in PLACE_COLUMNS] for row in hold_rows]:
        problems.append(f"{options.setup} and {options.hold} list different pins")

    rows = []
    for setup_row, hold_row in zip(setup_rows, hold_rows):
        row = {column: setup_row[column] for column in PLACE_COLUMNS}
        row["setup_SS_ps"] = setup_row["slack_ps"]
        row["setup_endpoint"] = setup_row["endpoint"]
        row["hold_FF_ps"] = hold_row["slack_ps"]
        row["hold_endpoint"] = hold_row["endpoint"]
        rows.append(row)

    with open(options.table, "w", newline="") as file:
        file.write(f"# database {options.database}, ECO log {options.log}, mode func\n")
        for corner, kind, path in options.spef:
            file.write(f"# {corner} parasitics: {kind} ({path})\n")
        writer = csv.DictWriter(file, fieldnames=list(rows[0]) if rows else PLACE_COLUMNS, delimiter="\t",
                                lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    # Worst slack of each side
    def worst(column):
        timed = [row for row in rows if slack(row, column) is not None]
        if not timed:
            problems.append(f"no pin has a timed path for {column}")
            return None, [], Counter(row["pin"] for row in rows)
        least = min(timed, key=lambda row: slack(row, column))
        negative = [row for row in timed if slack(row, column) < 0]
        untimed = Counter(row["pin"] for row in rows if slack(row, column) is None)
        return least, negative, untimed

    lines = [f"ECO taps of atu_top_eco at {options.period} ps", f"database {options.database}", f"ECO log {options.log}"]
    for corner, kind, path in options.spef:
        lines.append(f"{corner} parasitics: {kind} ({path})")
    cells = len({row["cell"] for row in rows})
    tapped = sum(row["tapped"] == "yes" for row in rows)
    lines.append(f"{cells} added cells, {len(rows)} input pins, {tapped} tapped onto a buffered copy")
    for column, title in (("setup_SS_ps", "setup at SS"), ("hold_FF_ps", "hold at FF")):
        least, negative, untimed = worst(column)
        if least is not None:
            lines.append(f"worst {title}: {float(least[column]):+.1f} ps at {least['cell']}/{least['pin']}"
                         f" (endpoint {least[column.split('_')[0] + '_endpoint']})")
        if untimed:
            lines.append(f"  no timed path through {sum(untimed.values())} pins: "
                         + ", ".join(f"{pin} {count}" for pin, count in sorted(untimed.items())))
        if negative:
            problems.append(f"{title}: {len(negative)} pins with negative slack")

    lines.extend(problems)
    lines.append(f"ECO TAPS at {options.period} ps " + ("FAIL" if problems else "PASS"))
    with open(options.summary, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
