#!/usr/bin/env python3
"""Write Verilog models of the standard cells that netlists use, from the kit's Liberty."""

import argparse
import gzip
import re
import sys
from pathlib import Path

HEADER = re.compile(r"(\w+)\s*\(([^()]*)\)\s*$")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")
BRACE = re.compile(r"[{}]")
CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.)", re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.pins = {}
        self.ff = None
        self.latch = None

    def inputs(self):
        return [pin for pin, values in self.pins.items() if values.get("direction") == "input"]

    def outputs(self):
        return [pin for pin, values in self.pins.items() if values.get("direction") == "output"]

    def role(self, role):
        return next((pin for pin, values in self.pins.items() if values.get(role) == "true"), None)


def children(text, start, end):
    depth = 0
    for match in BRACE.finditer(text, start, end):
        if match.group(0) == "{":
            if depth == 0:
                kind, name = HEADER.search(text, max(start, match.start() - 200), match.start()).groups()
                body = match.end()
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                yield kind, name.strip().strip('"'), body, match.start()


def own_attributes(text, start, end):
    attributes = {}
    position = start
    for _, _, body, close in children(text, start, end):
        for match in ATTRIBUTE.finditer(text, position, body):
            attributes[match.group(1)] = match.group(2).strip()
        position = close + 1
    for match in ATTRIBUTE.finditer(text, position, end):
        attributes[match.group(1)] = match.group(2).strip()
    return attributes


def group_end(text, start):
    depth = 1
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return match.start()
    raise ValueError("unbalanced braces")


def read_cells(paths, wanted=None):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in CELL.finditer(text):
            name = match.group(1)
            if name in cells or (wanted is not None and name not in wanted):
                continue
            end = group_end(text, match.end())
            cell = Cell(name)
            cell.attributes = own_attributes(text, match.end(), end)
            for kind, group, body, close in children(text, match.end(), end):
                if kind in ("pin", "bus"):
                    cell.pins[group] = own_attributes(text, body, close)
                elif kind in ("ff", "latch"):
                    variables = [word.strip() for word in group.split(",")]
                    setattr(cell, kind, (variables, own_attributes(text, body, close)))
            cells[name] = cell
    return cells


def verilog_expression(function):
    if re.search(r"[\^']|\w\s+\w", function):
        raise ValueError(f"function {function!r} uses operators that are not modelled")
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", expression)


def evaluate(function, values):
    """Value of a Liberty function for 0/1 inputs (the operators keep Liberty's precedence)."""
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: str(values[match.group(1)]), function)
    return eval(expression.replace("!", "~").replace("*", "&").replace("+", "|")) & 1


def model(cell):
    ports = cell.inputs() + cell.outputs()
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in cell.inputs()]
    lines += [f"  output {pin};" for pin in cell.outputs()]

    # Clock gates as the bench models them: latch open while the clock is low
    if "clock_gating_integrated_cell" in cell.attributes:
        clock, enable = cell.role("clock_gate_clock_pin"), cell.role("clock_gate_enable_pin")
        test, output = cell.role("clock_gate_test_pin"), cell.role("clock_gate_out_pin")
        lines += ["  reg enabled;",
                  f"  always @* if (!{clock}) enabled = {enable} | {test};",
                  f"  assign {output} = {clock} & enabled;"]
        return "\n".join(lines + ["endmodule", ""])

    # Flops and latches
    for kind in ("ff", "latch"):
        group = getattr(cell, kind)
        if group is None:
            continue
        (state, inverted), attributes = group
        if "clear" in attributes or "preset" in attributes:
            raise ValueError(f"{cell.name}: asynchronous clear and preset are not modelled")
        lines += [f"  reg {state};", f"  wire {inverted} = ~{state};"]
        if kind == "ff":
            clock = attributes["clocked_on"]
            edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
            lines.append(f"  always @({edge}) {state} <= {verilog_expression(attributes['next_state'])};")
        else:
            lines.append(f"  always @* if ({verilog_expression(attributes['enable'])}) "
                         f"{state} = {verilog_expression(attributes['data_in'])};")

    # Outputs
    for pin in cell.outputs():
        function = cell.pins[pin].get("function")
        if function is None:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    return "\n".join(lines + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    used, connected, defined = set(), set(), set()
    for path in args.netlists:
        text = Path(path).read_text()
        defined.update(re.findall(r"^module\s+(\w+)", text, re.M))
        for match in INSTANCE.finditer(text):
            if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                used.add(match.group(1))
                if match.group(3) != ")":
                    connected.add(match.group(1))
    used -= defined

    cells = read_cells(args.lib, used)
    models = [model(cells[name]) for name in sorted(used & cells.keys())]

    # Taps, fill and decap have no signal pins and only need a name.
    empty = sorted(name for name in used - cells.keys() if name not in connected)
    models += [f"module {name} ();\nendmodule\n" for name in empty]

    Path(args.output).write_text("// Cell models from Liberty functions\n\n" + "\n".join(models))
    others = sorted(used - cells.keys() - set(empty))
    print(f"{len(used & cells.keys())} cells modelled from Liberty, {len(empty)} without pins"
          + (f", left to other models: {' '.join(others)}" if others else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
