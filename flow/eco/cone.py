#!/usr/bin/env python3
"""Plan a functional ECO: the edits that give a routed netlist the logic of a resynthesized one.

Both netlists are simulated on the same random values of their ports, register outputs and
macro outputs, matched by name. A register input, macro input or output port whose value
differs is a changed endpoint. Walking back from each one, a gate of the routed netlist is
kept where the new netlist has a gate of the same function in its place and nothing else
reads it, and new gates are made only where the function first differs, with their inputs
on nets of the routed netlist that already carry the value. The edited netlist is simulated
again, and if any endpoint still differs the plan falls back to copying whole cones.
"""

import argparse
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from liberty_cells import read_cells  # noqa: E402
from scan_bench import read_netlists  # noqa: E402

WIDTH = 8192
MASK = (1 << WIDTH) - 1
INVERTER = "INVx1_ASAP7_75t_R"

# A net with fewer ones (or zeros) than this in WIDTH values is matched only by structure,
# because a rare condition shares its value with every other rare condition.
RARE = 24

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


class Master:
    def __init__(self, cell):
        self.name = cell.name
        self.sequential = (cell.ff is not None or cell.latch is not None
                           or "clock_gating_integrated_cell" in cell.attributes)
        self.inputs = sorted(pin for pin, values in cell.pins.items() if values.get("direction") == "input")
        self.outputs = sorted(pin for pin, values in cell.pins.items() if values.get("direction") == "output")
        self.clocks = {pin for pin, values in cell.pins.items() if values.get("clock") == "true"}
        self.functions = {}
        self.tables = {}
        if self.sequential:
            return
        for pin in self.outputs:
            function = cell.pins[pin].get("function")
            if function is None:
                continue
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", function)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"(?<![\w'])([01])(?![\w'])",
                                lambda match: "MASK" if match.group(1) == "1" else "0", expression)
            self.functions[pin] = eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})
            self.tables[pin] = self.table(self.functions[pin])

    def table(self, function):
        rows = 1 << len(self.inputs)
        values = {}
        for index, pin in enumerate(self.inputs):
            values[pin] = sum(1 << row for row in range(rows) if row >> index & 1)
        return function(values) & ((1 << rows) - 1)

    def is_flop(self):
        return self.sequential and "GCLK" not in self.outputs

    def is_buffer(self):
        return len(self.inputs) == 1 and self.outputs and self.tables.get(self.outputs[0]) == 0b10

    def is_inverter(self):
        return len(self.inputs) == 1 and self.outputs and self.tables.get(self.outputs[0]) == 0b01

    def symmetric_groups(self):
        """Inputs that can be swapped without changing the output"""
        if len(self.outputs) != 1 or self.outputs[0] not in self.tables:
            return [[pin] for pin in self.inputs]
        function = self.functions[self.outputs[0]]
        groups = []
        for pin in self.inputs:
            for group in groups:
                other = group[0]
                swapped = lambda v, a=pin, b=other, f=function: f({**v, a: v[b], b: v[a]})
                if self.table(swapped) == self.tables[self.outputs[0]]:
                    group.append(pin)
                    break
            else:
                groups.append([pin])
        return groups


def source(key):
    """Random values of one port or register output: half even, a quarter mostly 0, a quarter mostly 1"""
    generator = random.Random(key)
    half, quarter = WIDTH // 2, WIDTH // 4
    even = generator.getrandbits(half)
    sparse = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    dense = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return even | sparse << half | dense << (half + quarter)


def rare(value):
    ones = bin(value).count("1")
    return min(ones, WIDTH - ones) < RARE


class Netlist:
    def __init__(self, masters, held, inputs, outputs, cells):
        self.masters = masters
        self.held = held
        self.inputs = inputs
        self.outputs = outputs
        self.cells = cells
        self.driver = {}
        self.readers = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))
        for bit, net in outputs.items():
            self.readers[net].append(("", bit))
        self.values = {}

    @classmethod
    def read(cls, path, masters, held):
        (module,) = read_netlists([path]).values()

        def net(bit):
            bit = bit.lstrip("\\")
            return net(module.aliases[bit]) if bit in module.aliases else bit

        cells = {}
        for master, name, connections in module.instances:
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = net(bits[0])
                else:
                    for index, bit in zip(range(len(bits) - 1, -1, -1), bits):
                        pins[f"{pin}[{index}]"] = net(bit)
            cells[name.lstrip("\\")] = (master, pins)
        inputs = [bit for port in module.ports if module.directions[port] == "input" for bit in module.bits(port)]
        outputs = {bit: net(bit) for port in module.ports if module.directions[port] == "output"
                   for bit in module.bits(port)}
        return cls(masters, held, inputs, outputs, cells)

    def is_output(self, master, pin):
        return pin.split("[")[0] in self.masters[master].outputs

    def kind(self, name):
        master = self.masters[self.cells[name][0]]
        if master.sequential:
            return "register"
        if not master.functions:
            return "macro" if master.outputs or master.inputs else "physical"
        return "gate"

    def value(self, net):
        """Simulated value of a net, evaluated back to its sources on first use"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = re.fullmatch(r"\d+'[bB]([01])", current)
            if constant:
                self.values[current] = MASK if constant.group(1) == "1" else 0
            elif current not in self.driver:
                if current in self.held:
                    self.values[current] = MASK if self.held[current] else 0
                else:
                    self.values[current] = source(f"port:{current}" if current in self.inputs else f"open:{current}")
            else:
                name, pin = self.driver[current]
                master, pins = self.cells[name]
                library = self.masters[master]
                if self.kind(name) != "gate":
                    self.values[current] = source(f"cell:{name}:{pin}")
                else:
                    missing = [pins[input] for input in library.inputs
                               if pins.get(input) is not None and pins[input] not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    values = {input: self.values[pins[input]] if pins.get(input) is not None else 0
                              for input in library.inputs}
                    for output in library.outputs:
                        if pins.get(output) is not None:
                            self.values[pins[output]] = library.functions[output](values)
            stack.pop()
        return self.values[net]

    def buffered(self, net):
        """The net a chain of buffers starts from"""
        while net in self.driver:
            name, _ = self.driver[net]
            master, pins = self.cells[name]
            if self.kind(name) != "gate" or not self.masters[master].is_buffer():
                break
            net = pins[self.masters[master].inputs[0]]
        return net

    def clock_root(self, net):
        """The port or clock gate a clock net comes from, through buffers and inverters"""
        while net in self.driver:
            name, _ = self.driver[net]
            master, pins = self.cells[name]
            library = self.masters[master]
            if self.kind(name) == "gate" and (library.is_buffer() or library.is_inverter()):
                net = pins[library.inputs[0]]
                continue
            return name
        return net


class Planner:
    def __init__(self, base, new, skip):
        self.original = base
        self.new = new
        self.skip = [re.compile(pattern) for pattern in skip]

    def skipped(self, text):
        return any(pattern.fullmatch(text) for pattern in self.skip)

    def endpoints(self, base):
        """Compared pins: (instance, or '' for a port; pin or port bit; net in the base; net in the new)"""
        new = self.new
        result = []
        for name, (master, pins) in new.cells.items():
            kind = new.kind(name)
            if kind not in ("register", "macro"):
                continue
            library = new.masters[master]
            for pin, net in pins.items():
                if net is None or new.is_output(master, pin) or pin.split("[")[0] in library.clocks:
                    continue
                if (kind == "register" and pin != "D") or self.skipped(f"{name}/{pin}"):
                    continue
                base_net = base.cells[name][1].get(pin) if name in base.cells else None
                result.append((name, pin, base_net, net))
        for bit, net in new.outputs.items():
            if not self.skipped(bit):
                result.append(("", bit, base.outputs.get(bit), net))
        return result

    def plan(self, copy_only):
        self.copy_only = copy_only
        self.safe_only = False
        self.cells = {}          # added instance: (master, {pin: net, or ("clock", root)})
        self.rewires = []        # (instance or '', pin, net), in order
        self.new_registers = []
        self.realized = {}       # new net: the base or added net that carries its value
        self.counter = 0
        self.removed_registers = sorted(name for name, (master, _) in self.original.cells.items()
                                        if self.original.masters[master].is_flop() and name not in self.new.cells)
        self.setup(self.original)
        self.changed = list(self.differing)
        if not copy_only:
            self.substitute()
            self.setup(self.current())
        self.patch()
        self.make_registers()

    def setup(self, base):
        """Takes a netlist as the base of the next step, with its values, changed endpoints and shared nets"""
        self.base = base
        self.claimed = set()     # base gates kept with new inputs
        self.pinned = set()      # base nets whose value the plan relies on
        self.resolved = {}
        self.by_value = defaultdict(list)
        for net in list(base.driver) + base.inputs:
            self.by_value[base.value(net)].append(net)
        self.differing = [(name, pin, base_net, new_net) for name, pin, base_net, new_net in self.endpoints(base)
                          if base_net is None or base.value(base_net) != self.new.value(new_net)]
        self.shared = self.fan_in_of_others({(name, pin) for name, pin, _, _ in self.differing})

    def current(self):
        """The original netlist with the edits so far, before any sweep"""
        original = self.original
        cells = {name: (master, dict(pins)) for name, (master, pins) in original.cells.items()}
        outputs = dict(original.outputs)
        for name in self.removed_registers:
            del cells[name]
        for name, (master, connections) in self.cells.items():
            pins = {pin: f"clock:{net[1]}" if isinstance(net, tuple) else net for pin, net in connections.items()}
            if name in self.new_registers:
                pins["SE"] = "scan_en"
                master = scan_twin(master)
            cells[name] = (master, pins)
        for name, pin, net in self.rewires:
            if name:
                cells[name][1][pin] = net
            else:
                outputs[pin] = net
        return Netlist(original.masters, original.held, original.inputs, outputs, cells)

    def patch(self):
        """Each endpoint that still differs reads logic made where the function first differs"""
        for name, pin, base_net, new_net in self.differing:
            if base_net is None:
                continue
            target = self.resolve(new_net, base_net)
            if target != base_net:
                self.rewires.append((name, pin, target))

    def make_registers(self):
        """Registers that the base lacks, and the cones of their inputs"""
        new = self.new
        for name, (master, pins) in new.cells.items():
            if new.kind(name) == "register" and name not in self.original.cells:
                self.realize(pins[new.masters[master].outputs[0]])
        while waiting := [name for name in self.new_registers if len(self.cells[name][1]) == 1]:
            for name in waiting:
                master, pins = new.cells[name]
                connections = dict(self.cells[name][1])
                for pin, net in pins.items():
                    if net is None or pin in connections:
                        continue
                    if pin in new.masters[master].clocks:
                        connections[pin] = ("clock", new.clock_root(net))
                    else:
                        connections[pin] = self.realize(net)
                self.cells[name] = (master, connections)

    # Substitution: a new net takes the place of a base net that gates of the same function read

    def substitute(self):
        new = self.new
        targets = {(name, pin): new.value(new_net) for name, pin, _, new_net in self.endpoints(self.base)}
        levels = self.levels(new)
        cone, stack = set(), [new_net for _, _, _, new_net in self.differing]
        while stack:
            net = stack.pop()
            if net in cone or net not in new.driver or new.kind(new.driver[net][0]) != "gate":
                continue
            cone.add(net)
            master, pins = new.cells[new.driver[net][0]]
            stack.extend(pins[pin] for pin in new.masters[master].inputs if pins.get(pin) is not None)
        born = sorted((net for net in cone if new.value(net) not in self.by_value),
                      key=lambda net: (levels[net], net))
        self.safe_only = True
        for net in born:
            value = new.value(net)
            if value in self.by_value:
                continue
            for pins in self.places(net):
                fresh = self.trial(pins, value, targets)
                if fresh is None:
                    continue
                realized = self.realize(net)
                inverted = None
                for name, pin, inverse in pins:
                    if inverse and inverted is None:
                        inverted = self.fresh_net()
                        self.counter += 1
                        self.cells[f"eco_{self.counter}"] = (INVERTER, {"A": realized, "Y": inverted})
                    self.rewires.append((name, pin, inverted if inverse else realized))
                print(f"{net} of the new netlist takes the place of {len(pins)} pins "
                      f"({pins[0][0]}/{pins[0][1]} and so on)")
                values = {**self.base.values, **fresh}
                self.base = self.current()
                self.base.values.update(values)
                self.by_value = defaultdict(list)
                for base_net in list(self.base.driver) + self.base.inputs:
                    self.by_value[self.base.value(base_net)].append(base_net)
                break
        self.safe_only = False

    def levels(self, netlist):
        levels = {}
        for net in netlist.driver:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in levels:
                    stack.pop()
                    continue
                if current not in netlist.driver or netlist.kind(netlist.driver[current][0]) != "gate":
                    levels[current] = 0
                    stack.pop()
                    continue
                name, _ = netlist.driver[current]
                master, pins = netlist.cells[name]
                inputs = [pins[pin] for pin in netlist.masters[master].inputs if pins.get(pin) is not None]
                missing = [input for input in inputs if input not in levels]
                if missing:
                    stack.extend(missing)
                    continue
                levels[current] = 1 + max((levels[input] for input in inputs), default=0)
                stack.pop()
        return levels

    def places(self, net):
        """Pins of the base where the new net could stand in, as lists of (instance, pin, inverted).
        A base gate of the function of one of the new net's readers, with its other inputs on
        equal values, names a base net x. First come the readers of every net equal to x or to
        its inverse, then those of x alone, then that gate's pin alone."""
        base, new = self.base, self.new
        seen = set()
        for reader, pin in new.readers.get(net, []):
            if not reader or new.kind(reader) != "gate":
                continue
            master, pins = new.cells[reader]
            library = new.masters[master]
            if len(library.outputs) != 1 or len(library.inputs) < 2:
                continue
            group = next(group for group in library.symmetric_groups() if pin in group)
            others = [other for other in library.inputs if other != pin]
            anchor = min(others, key=lambda other: len(self.by_value.get(new.value(pins[other]), [])))
            for anchor_net in self.by_value.get(new.value(pins[anchor]), [])[:50]:
                for candidate, _ in base.readers.get(anchor_net, []):
                    if not candidate or base.kind(candidate) != "gate":
                        continue
                    candidate_master, candidate_pins = base.cells[candidate]
                    candidate_library = base.masters[candidate_master]
                    if candidate_library.inputs != library.inputs or candidate_library.tables != library.tables:
                        continue
                    for slot in group:
                        x = candidate_pins.get(slot)
                        if x is None or x in seen or not self.others_agree(pins, pin, candidate_pins, slot, library):
                            continue
                        seen.add(x)
                        value = base.value(x)
                        broad = [(name, reader_pin, inverse)
                                 for inverse, equal in ((False, value), (True, ~value & MASK))
                                 for other in self.by_value.get(equal, [])
                                 for name, reader_pin in base.readers.get(other, [])
                                 if name and base.kind(name) == "gate" and not self.shared_cell(name)]
                        narrow = [(name, reader_pin, False) for name, reader_pin in base.readers.get(x, [])
                                  if name and base.kind(name) == "gate" and not self.shared_cell(name)]
                        for choice in (broad, narrow, [(candidate, slot, False)]):
                            if choice:
                                yield choice

    def shared_cell(self, name):
        master, pins = self.base.cells[name]
        return any(pins.get(output) in self.shared for output in self.base.masters[master].outputs)

    def others_agree(self, new_pins, new_pin, base_pins, base_pin, library):
        """The other inputs carry equal values, allowing swaps of like pins"""
        for group in library.symmetric_groups():
            new_values = sorted(self.new.value(new_pins[pin]) if new_pins.get(pin) else -1
                                for pin in group if pin != new_pin)
            base_values = sorted(self.base.value(base_pins[pin]) if base_pins.get(pin) else -1
                                 for pin in group if pin != base_pin)
            if new_values != base_values:
                return False
        return True

    def trial(self, pins, value, targets):
        """Values of the nets that change if the pins read the value (or its inverse), or None
        unless that makes some endpoint agree with the new netlist, brings the others closer and
        breaks none"""
        base = self.base
        cone, stack = set(), [net for name, _, _ in pins for net in self.outputs_of(name)]
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            for name, _ in base.readers.get(net, []):
                if name and base.kind(name) == "gate":
                    stack.extend(self.outputs_of(name))
        saved = {net: base.value(net) for net in cone}
        originals = [(name, pin, base.cells[name][1][pin]) for name, pin, _ in pins]
        for net in cone:
            del base.values[net]
        base.values["eco_probe"] = value
        base.values["eco_probe_inverted"] = ~value & MASK
        for name, pin, inverse in pins:
            base.cells[name][1][pin] = "eco_probe_inverted" if inverse else "eco_probe"
        fresh = {net: base.value(net) for net in cone}

        before = after = fixed = 0
        broken = False
        for (name, pin), target in targets.items():
            if name and name not in base.cells:
                continue
            net = base.cells[name][1].get(pin) if name else base.outputs.get(pin)
            if net not in cone:
                continue
            old_distance = bin(saved[net] ^ target).count("1")
            new_distance = bin(fresh[net] ^ target).count("1")
            before += old_distance
            after += new_distance
            broken |= old_distance == 0 and new_distance > 0
            fixed += old_distance > 0 and new_distance == 0

        for name, pin, original in originals:
            base.cells[name][1][pin] = original
        del base.values["eco_probe"], base.values["eco_probe_inverted"]
        base.values.update(saved)
        if broken or not fixed or after >= before:
            return None
        return fresh

    def outputs_of(self, name):
        master, pins = self.base.cells[name]
        return [pins[pin] for pin in self.base.masters[master].outputs if pins.get(pin) is not None]

    def fan_in_of_others(self, changed_pins):
        """Base nets that some pin other than the changed endpoints reads, through gates"""
        base = self.base
        stack = [net for net, readers in base.readers.items()
                 if any((name, pin) not in changed_pins and not (name and base.kind(name) == "gate")
                        for name, pin in readers)]
        shared = set()
        while stack:
            net = stack.pop()
            if net in shared:
                continue
            shared.add(net)
            stack.extend(self.gate_inputs(net))
        return shared

    def gate_inputs(self, net):
        base = self.base
        if net not in base.driver:
            return []
        name, _ = base.driver[net]
        if base.kind(name) != "gate":
            return []
        master, pins = base.cells[name]
        return [pins[pin] for pin in base.masters[master].inputs if pins.get(pin) is not None]

    def usable(self, net):
        """No kept gate with new inputs lies behind the net"""
        if self.copy_only:
            return True
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current in seen or current in self.shared or current in self.pinned:
                continue
            seen.add(current)
            if current in self.base.driver and self.base.driver[current][0] in self.claimed:
                return False
            stack.extend(self.gate_inputs(current))
        return True

    def pin(self, net):
        """Marks the net and the gates behind it as relied on, so that no later edit changes them"""
        if self.copy_only:
            return
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.shared or current in self.pinned:
                continue
            self.pinned.add(current)
            stack.extend(self.gate_inputs(current))

    def exact(self, net):
        """A base net that carries the new net's value and keeps it"""
        value = self.new.value(net)
        candidates = [candidate for candidate in self.by_value.get(value, []) if self.usable(candidate)]
        if self.safe_only:
            candidates = [candidate for candidate in candidates
                          if candidate in self.shared or candidate not in self.base.driver
                          or self.base.kind(self.base.driver[candidate][0]) != "gate"]
        if rare(value):
            candidates = [candidate for candidate in candidates if self.same_structure(net, candidate)]
        if not candidates:
            return None
        base = self.base

        # Nets that stay read elsewhere first, then the root of a buffer chain, then the least read
        def preference(candidate):
            driven = candidate in base.driver
            buffered = driven and base.kind(base.driver[candidate][0]) == "gate" and \
                base.masters[base.cells[base.driver[candidate][0]][0]].is_buffer()
            return (driven and candidate not in self.shared, buffered,
                    len(base.readers.get(candidate, [])), candidate)

        chosen = min(candidates, key=preference)
        self.pin(chosen)
        return chosen

    def same_structure(self, new_net, base_net, depth=3):
        new, base = self.new, self.base
        new_net, base_net = new.buffered(new_net), base.buffered(base_net)
        if new.value(new_net) != base.value(base_net):
            return False
        new_driver, base_driver = new.driver.get(new_net), base.driver.get(base_net)
        if new_driver is None or base_driver is None:
            return new_driver is None and base_driver is None and new_net == base_net
        if new.kind(new_driver[0]) != "gate" or base.kind(base_driver[0]) != "gate":
            return new_driver == base_driver
        if depth == 0:
            return False
        pairs = self.pair_inputs(new_driver[0], base_driver[0])
        return pairs is not None and all(
            self.same_structure(new_input, base_input, depth - 1)
            or (not rare(new.value(new_input)) and new.value(new_input) == base.value(base_input))
            for new_input, _, base_input in pairs)

    def pair_inputs(self, new_name, base_name):
        """Pairs (new net, base pin, base net) of two gates of one function, or None"""
        new_master, new_pins = self.new.cells[new_name]
        base_master, base_pins = self.base.cells[base_name]
        new_library, base_library = self.new.masters[new_master], self.base.masters[base_master]
        if (new_library.inputs != base_library.inputs or new_library.outputs != base_library.outputs
                or len(new_library.outputs) != 1 or new_library.tables != base_library.tables):
            return None
        pairs = []
        for group in base_library.symmetric_groups():
            waiting, unmatched = list(group), []
            for pin in group:
                new_net = new_pins.get(pin)
                if new_net is None:
                    return None
                value = self.new.value(new_net)
                for candidate in waiting:
                    base_net = base_pins.get(candidate)
                    if base_net is not None and self.base.value(base_net) == value:
                        pairs.append((new_net, candidate, base_net))
                        waiting.remove(candidate)
                        break
                else:
                    unmatched.append(new_net)
            for new_net, candidate in zip(unmatched, waiting):
                if base_pins.get(candidate) is None:
                    return None
                pairs.append((new_net, candidate, base_pins[candidate]))
        return pairs

    def resolve(self, new_net, base_net):
        """The net to read in place of base_net, so that the reader sees new_net's value"""
        new_net = self.new.buffered(new_net)
        key = (new_net, base_net)
        if key in self.resolved:
            return self.resolved[key]
        base, new = self.base, self.new
        result = None
        if base.value(base_net) == new.value(new_net) and self.usable(base_net):
            self.pin(base_net)
            result = base_net
        elif (not self.copy_only and base_net in base.driver and base_net not in self.shared
              and base_net not in self.pinned and base.kind(base.driver[base_net][0]) == "gate"
              and base.driver[base_net][0] not in self.claimed):
            name, _ = base.driver[base_net]
            master, pins = base.cells[name]
            library = base.masters[master]
            pairs = None
            if library.is_buffer():
                pairs = [(new_net, library.inputs[0], pins[library.inputs[0]])]
            elif new_net in new.driver and new.kind(new.driver[new_net][0]) == "gate":
                pairs = self.pair_inputs(new.driver[new_net][0], name)
            if pairs is not None:
                self.claimed.add(name)
                for new_input, pin, base_input in pairs:
                    target = self.resolve(new_input, base_input)
                    if target != base_input:
                        self.rewires.append((name, pin, target))
                result = base_net
        if result is None:
            result = self.realize(new_net)
        self.resolved[key] = result
        return result

    def realize(self, new_net):
        """A base or added net that carries new_net's value"""
        new_net = self.new.buffered(new_net)
        if new_net in self.realized:
            return self.realized[new_net]
        new = self.new
        match = self.exact(new_net)
        if match is not None:
            self.realized[new_net] = match
            return match
        if new_net not in new.driver:
            raise SystemExit(f"{new_net} has no driver in the new netlist and no match in the base")
        name, pin = new.driver[new_net]
        kind = new.kind(name)
        if kind == "register" and name not in self.original.cells:
            # The register stands at once with its output alone, so that simulation sees it
            self.realized[new_net] = self.fresh_net()
            self.new_registers.append(name)
            self.cells[name] = (new.cells[name][0], {pin: self.realized[new_net]})
            return self.realized[new_net]
        if kind != "gate":
            raise SystemExit(f"{kind} {name}/{pin} has no match in the base")

        master, pins = new.cells[name]
        library = new.masters[master]
        for output in library.outputs:
            if pins.get(output) is not None:
                self.realized.setdefault(new.buffered(pins[output]), self.fresh_net())
        connections = {output: self.realized[new.buffered(pins[output])]
                       for output in library.outputs if pins.get(output) is not None}
        for input in library.inputs:
            if pins.get(input) is not None:
                connections[input] = self.realize(pins[input])
        self.counter += 1
        self.cells[f"eco_{self.counter}"] = (master, connections)
        return self.realized[new_net]

    def fresh_net(self):
        self.counter += 1
        return f"eco_net_{self.counter}"

    # Check

    def edited(self):
        """The original netlist with the plan applied and dead gates swept, and the swept cells"""
        original = self.original
        edited = self.current()

        # Gates that lost a reader, and so on back
        queue = list(self.cells)
        for name, pin, _ in self.rewires:
            if name in original.cells or not name:
                old = original.cells[name][1][pin] if name else original.outputs[pin]
                queue.extend([original.driver[old][0]] if old in original.driver else [])
        for name in self.removed_registers:
            queue.extend(original.driver[net][0] for net in original.cells[name][1].values()
                         if net in original.driver)
        dead = []
        while queue:
            name = queue.pop()
            if name not in edited.cells or edited.kind(name) != "gate":
                continue
            master, pins = edited.cells[name]
            outputs_of = [pins[pin] for pin in edited.masters[master].outputs if pins.get(pin) is not None]
            if not outputs_of or any(edited.readers.get(net) for net in outputs_of):
                continue
            del edited.cells[name]
            dead.append(name)
            for pin, net in pins.items():
                if net is None or pin in edited.masters[master].outputs:
                    continue
                edited.readers[net] = [reader for reader in edited.readers[net] if reader[0] != name]
                if net in edited.driver:
                    queue.append(edited.driver[net][0])
            for net in outputs_of:
                edited.driver.pop(net, None)
        return edited, dead

    def check(self):
        """Endpoints where the edited base still differs from the new netlist"""
        edited, dead = self.edited()
        failures = []
        for name, pin, _, new_net in self.endpoints(edited):
            if name and name not in edited.cells:
                failures.append(f"{name} missing")
                continue
            net = edited.cells[name][1].get(pin) if name else edited.outputs[pin]
            if net is None or edited.value(net) != self.new.value(new_net):
                failures.append(f"{name}/{pin}" if name else pin)
        return failures, edited, dead


def scan_twin(master):
    match = re.fullmatch(r"DFFHQN(x\d+)_ASAP7_75t_(R|L|SL)", master)
    if not match:
        raise SystemExit(f"no scan twin for {master}")
    return f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}"


def braced(text):
    return "{" + text + "}"


def write_plan(planner, edited, dead, path):
    """The plan as Tcl: added cells with their final connections, rewired pins, removed cells"""
    original = planner.original
    lines = ["# Functional ECO plan, written by flow/eco/cone.py"]
    added = [name for name in planner.cells if name in edited.cells]
    for name in added:
        master, pins = edited.cells[name]
        if name in planner.new_registers:
            connections = {pin: net for pin, net in pins.items() if not net.startswith("clock:") and pin != "SE"}
            clock = next(net for net in pins.values() if net.startswith("clock:"))[len("clock:"):]
            text = " ".join(f"{pin} {braced(net)}" for pin, net in connections.items())
            lines.append(f"eco_flop {braced(name)} {master} {braced(clock)} {{{text}}}")
        else:
            text = " ".join(f"{pin} {braced(net)}" for pin, net in pins.items() if net is not None)
            lines.append(f"eco_cell {braced(name)} {master} {{{text}}}")
    rewires = {}
    for name, pin, net in planner.rewires:
        if not name or (name in original.cells and name in edited.cells):
            rewires[(name, pin)] = net
    for (name, pin), net in rewires.items():
        old = original.cells[name][1][pin] if name else original.outputs[pin]
        if net != old:
            lines.append(f"eco_rewire {braced(name)} {braced(pin)} {braced(net)}")
    for name in planner.removed_registers:
        lines.append(f"eco_remove_flop {braced(name)}")
    for name in [name for name in dead if name in original.cells]:
        lines.append(f"eco_remove {braced(name)}")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(added), len(rewires), len([name for name in dead if name in original.cells])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE, held in both")
    parser.add_argument("--skip", action="append", default=[],
                        help="INSTANCE/PIN or port bit left out of the comparison (regular expression)")
    parser.add_argument("--plan", required=True, help="Tcl plan to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    args = parser.parse_args()

    used = set()
    for path in (args.base, args.new):
        used.update(master for master, _ in INSTANCE.findall(Path(path).read_text()) if master not in KEYWORDS)
    used.update(scan_twin(master) for master in list(used) if master.startswith("DFFHQN"))
    used.add(INVERTER)
    masters = {name: Master(cell) for name, cell in read_cells(args.lib, used).items()}
    if used - masters.keys():
        raise SystemExit(f"no Liberty for {' '.join(sorted(used - masters.keys()))}")

    held = {port: int(value) for port, value in (item.split("=") for item in args.hold)}
    base = Netlist.read(args.base, masters, held)
    new = Netlist.read(args.new, masters, held)

    # Registers go by their RTL name. Synthesis appends the kind of flop it inferred ($_DFF_P_,
    # $_SDFF_PP0_), which a change in the reset or enable logic can alter, so a register of the
    # new netlist takes the base's instance name where only that suffix differs.
    rtl_names = {name.split("$")[0]: name for name in base.cells if base.kind(name) == "register"}
    renamed = {name: rtl_names[name.split("$")[0]] for name in new.cells
               if new.kind(name) == "register" and name not in base.cells and name.split("$")[0] in rtl_names}
    if renamed:
        new = Netlist(masters, held, new.inputs, new.outputs,
                      {renamed.get(name, name): cell for name, cell in new.cells.items()})
    planner = Planner(base, new, args.skip)

    mode = "kept gates"
    planner.plan(copy_only=False)
    failures, edited, dead = planner.check()
    if failures:
        print(f"the plan with kept gates differs at {len(failures)} endpoints ({', '.join(failures[:5])}); "
              "copying the cones instead")
        mode = "copied cones"
        planner.plan(copy_only=True)
        failures, edited, dead = planner.check()
    if failures:
        raise SystemExit(f"the plan differs at {len(failures)} endpoints: {', '.join(failures[:10])}")

    added, rewired, removed = write_plan(planner, edited, dead, args.plan)
    summary = {
        "mode": mode,
        "changed_endpoints": sorted(f"{name}/{pin}" if name else pin for name, pin, _, _ in planner.changed),
        "cells_added": added,
        "registers_added": sorted(planner.new_registers),
        "cells_removed": removed + len(planner.removed_registers),
        "registers_removed": planner.removed_registers,
        "pins_rewired": rewired,
    }
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{len(planner.changed)} endpoints changed: {added} cells added ({len(planner.new_registers)} registers), "
          f"{summary['cells_removed']} removed, {rewired} pins rewired ({mode})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
