#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write a testbench that shifts patterns through them."""

import argparse
import re
import sys
from functools import lru_cache
from pathlib import Path

from liberty_cells import evaluate, read_cells

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][\w]+|\d+|[()\[\]{}:;,.=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = TOKEN.findall(Path(path).read_text())
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def reference():
            word = take()
            if word == "{":
                bits = []
                while True:
                    bits += reference()
                    if take() == "}":
                        return bits
            if "'" in word:
                return [word]
            if tokens[position] == "[":
                take()
                high = low = int(take())
                if take() == ":":
                    low = int(take())
                    take()
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            return module.bits(word)

        while position < len(tokens):
            if take() != "module":
                continue
            module = Module(take())
            modules[module.name] = module
            while take() != ";":
                pass
            while (word := take()) != "endmodule":
                if word in ("input", "output", "inout", "wire"):
                    if tokens[position] == "[":
                        take()
                        msb = int(take())
                        take()
                        lsb = int(take())
                        take()
                    else:
                        msb = None
                    while (name := take()) != ";":
                        if name == ",":
                            continue
                        if msb is not None:
                            module.ranges[name] = (msb, lsb)
                        if word != "wire":
                            module.ports.append(name)
                            module.directions[name] = word
                elif word == "assign":
                    target = reference()
                    take()
                    source = reference()
                    take()
                    for bit, driver in zip(target, source):
                        module.aliases[bit] = driver
                else:
                    name = take()
                    connections = {}
                    take()
                    while (token := take()) != ")":
                        if token == ".":
                            pin = take()
                            take()
                            connections[pin] = reference() if tokens[position] != ")" else []
                            take()
                    take()
                    module.instances.append((word, name, connections))
    return modules


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells

    def pin_bits(self, cell, pin, width):
        if cell in self.modules:
            return self.modules[cell].bits(pin)
        return [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin) == "output"
        return cell in self.cells and self.cells[cell].pins.get(pin, {}).get("direction") == "output"

    def is_scan_flop(self, cell):
        library = self.cells.get(cell)
        return library is not None and library.ff is not None and {"SI", "SE"} <= library.pins.keys()

    @lru_cache(maxsize=None)
    def inverts(self, cell, pin):
        """Whether an output of a scan flop, buffer or inverter inverts its scan or data input"""
        library = self.cells[cell]
        function = library.pins[pin]["function"]
        if library.ff is not None:
            (state, inverted), attributes = library.ff
            values = {name: 0 for name in library.inputs()} | {"SE": 1, "SI": 1}
            stored = evaluate(attributes["next_state"], values)
            output = evaluate(function, {state: stored, inverted: 1 - stored})
            return output == 0
        (source,) = library.inputs()
        return evaluate(function, {source: 1}) == 0

    def is_buffer(self, cell):
        library = self.cells.get(cell)
        return (library is not None and library.ff is None and len(library.inputs()) == 1
                and len(library.outputs()) == 1 and "function" in library.pins[library.outputs()[0]])

    @lru_cache(maxsize=None)
    def drivers(self, name):
        drivers = {}
        for cell, instance, connections in self.modules[name].instances:
            for pin, bits in connections.items():
                for pin_bit, net in zip(self.pin_bits(cell, pin, len(bits)), bits):
                    if self.is_output(cell, pin_bit.split("[")[0]):
                        drivers[net] = (cell, instance, connections, pin_bit)
        return drivers

    def scan_flops(self, name):
        flops = []
        for cell, instance, _ in self.modules[name].instances:
            if self.is_scan_flop(cell):
                flops.append(instance)
            elif cell in self.modules:
                flops += [f"{instance}/{flop}" for flop in self.scan_flops(cell)]
        return flops

    @lru_cache(maxsize=None)
    def trace(self, name, port):
        """Walks back from an output port to the input port where its chain starts"""
        module = self.modules[name]
        net, flops, inversions, fault = port, [], 0, None
        seen = set()
        while fault is None:
            if net in seen:
                fault = f"loop at {net}"
                break
            seen.add(net)
            if "'" in net:
                fault = f"tied to {net}"
                break
            if net in module.aliases:
                net = module.aliases[net]
                continue
            if net.split("[")[0] in module.ports and module.directions[net.split("[")[0]] == "input":
                break
            if net not in self.drivers(name):
                fault = f"{net} has no driver"
                break
            cell, instance, connections, pin = self.drivers(name)[net]
            if self.is_scan_flop(cell):
                flops.append(instance)
                inversions += self.inverts(cell, pin)
                net = connections["SI"][0]
            elif self.is_buffer(cell):
                inversions += self.inverts(cell, pin)
                net = connections[self.cells[cell].inputs()[0]][0]
            elif cell in self.modules:
                start, inner, inner_inversions, fault = self.trace(cell, pin)
                fault = fault and f"in {instance}, {fault}"
                flops += [f"{instance}/{flop}" for flop in reversed(inner)]
                inversions += inner_inversions
                if fault is None:
                    base = start.split("[")[0]
                    bits = dict(zip(self.modules[cell].bits(base), connections[base]))
                    net = bits[start]
            else:
                fault = f"{net} is driven by {cell} {instance}"
        return net, list(reversed(flops)), inversions, fault


BENCH = """\
// Scan shift bench of {top}, written by scripts/scan_bench.py from its netlist
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};
  localparam int PATTERN = {pattern};
  localparam int CYCLES = {cycles};

  logic {clock_list};
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  {top} dut (
{connections}
  );

  initial begin
    forever begin
      #{half};
{clock_toggle}
    end
  end

  // Chain k gets a one, 63 zeros and then a 32-bit LFSR seeded by k.
  bit sent [CHAINS][$];
  int errors [CHAINS];
  int first [CHAINS];
  bit [31:0] lfsr [CHAINS];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1234_5679 + 32'h9e37_79b9 * k;
      first[k] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        bit value;
        if (cycle >= PATTERN) value = 0;
        else if (cycle < 64) value = (cycle == 0);
        else begin
          value = lfsr[k][31];
          lfsr[k] = {{lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]}};
        end
        scan_in[k] = value;
        sent[k].push_back(value);
      end
      @(posedge {first_clock});
      @(negedge {first_clock});
      for (int k = 0; k < CHAINS; k++) begin
        automatic int index = cycle + 1 - LENGTH[k];
        if (index >= 0 && index < PATTERN && scan_out[k] !== (sent[k][index] ^ INVERTED[k])) begin
          if (errors[k] == 0) first[k] = index;
          errors[k]++;
        end
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d length %0d %s %s", k, LENGTH[k], INVERTED[k] ? "inverted" : "true",
               errors[k] == 0 ? "PASS" : $sformatf("FAIL (%0d of %0d bits wrong, first bit %0d)",
               errors[k], PATTERN, first[k]));
    end
    if (errors.sum() == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL");
    $fatal(1, "wrong bits at scan_out");
  end
endmodule
"""


def bench(design, top, chains, clocks, period, pattern):
    module = design.modules[top]
    connections = []
    for port in module.ports:
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif port == "scan_en":
            connections.append(f"    .{port}(1'b1)")
        elif module.directions[port] == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lengths = [len(flops) for _, flops, _, _ in chains]
    return BENCH.format(
        top=top, chains=len(chains), pattern=pattern, cycles=max(lengths) + pattern,
        lengths=", ".join(map(str, lengths)),
        inverted=", ".join(str(inversions % 2) for _, _, inversions, _ in chains),
        clock_list=", ".join(f"{clock} = 0" for clock in clocks),
        connections=",\n".join(connections), half=f"{period / 2:g}", first_clock=clocks[0],
        clock_toggle="\n".join(f"      {clock} = ~{clock};" for clock in clocks))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the top's netlist first, then those of its blocks")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--period", type=float, default=10.0, help="shift period in ns")
    parser.add_argument("--pattern", type=int, default=512, help="bits shifted into each chain")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    modules = read_netlists(args.netlists)
    top = next(iter(modules))
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    design = Design(modules, read_cells(args.lib, used))

    ports = sorted(modules[top].bits("scan_out"), key=lambda bit: int(bit.split("[")[1][:-1]))
    chains = [design.trace(top, port) for port in ports]
    print(f"{'chain':<7}{'from':<14}{'length':>8}{'inversions':>12}  out")
    faults = 0
    for index, (start, flops, inversions, fault) in enumerate(chains):
        origin = start if fault is None else "-"
        if fault is None and start != f"scan_in[{index}]":
            fault = f"starts at {start}, not at scan_in[{index}]"
        polarity = "inverted" if inversions % 2 else "true"
        print(f"{index:<7}{origin:<14}{len(flops):>8}{inversions:>12}  {polarity}"
              + (f"  FAULT: {fault}" if fault else ""))
        faults += fault is not None

    counts = {}
    for _, flops, _, _ in chains:
        for flop in flops:
            counts[flop] = counts.get(flop, 0) + 1
    every = design.scan_flops(top)
    unchained = [flop for flop in every if flop not in counts]
    repeated = [flop for flop, count in counts.items() if count > 1]
    print(f"scan flops {len(every)}, on chains {len(counts)}, on none {len(unchained)}, "
          f"on two or more {len(repeated)}")
    for flop in (unchained + repeated)[:10]:
        print(f"  misplaced: {flop}")

    Path(args.output).write_text(bench(design, top, chains, args.clock, args.period, args.pattern))
    return 1 if faults or unchained or repeated else 0


if __name__ == "__main__":
    sys.exit(main())
