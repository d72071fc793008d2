#!/usr/bin/env python3
"""Plan the top's credit ECO as a gate-level patch on the routed base netlist.

The credit rule feeds every grant, so a plan that copies changed cones (cone.py) takes in
the request crossbar's select logic and adds thousands of cells. This patch leaves all of
that in place. It adds the first-add flags, the instruction detection and a credit
condition for each slice and beat, built from kit cells on nets of the base. Those nets are
found by their simulated values (the arbiter's requests, the credit counters, the port's
accepted slots, adds and ages, the slot loads), so the patch follows whatever base netlist
the flow builds. Each reader of the base's credits != 0 then takes the condition of the
beat whose requests alone make it observable, or a select between both.

The edited base is simulated against the synthesized patched RTL at every endpoint and
proved with ABC at every endpoint that the edits reach, as cone.py does for its plans.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cone  # noqa: E402
from cone import MASK, Master, Netlist, Planner, prove, read_cells, write_plan  # noqa: E402

SLICES = 8
BEATS = 2
LANES = 8
CREDIT_BITS = 5
AGE_BITS = 6
OP_ADD = 2

# Cells of the patch, with their input pins in order and their output pin. The patch sits
# on the grant path, the latest logic of the top, so its gates are SLVT.
CELLS = {
    "INV": ("INVx2_ASAP7_75t_SL", ["A"], "Y"),
    "AND2": ("AND2x2_ASAP7_75t_SL", ["A", "B"], "Y"),
    "AND2_4": ("AND2x4_ASAP7_75t_SL", ["A", "B"], "Y"),
    "AND3": ("AND3x1_ASAP7_75t_SL", ["A", "B", "C"], "Y"),
    "NAND2": ("NAND2x2_ASAP7_75t_SL", ["A", "B"], "Y"),
    "NOR2": ("NOR2x1_ASAP7_75t_SL", ["A", "B"], "Y"),
    "NOR2_2": ("NOR2x2_ASAP7_75t_SL", ["A", "B"], "Y"),
    "NOR3_2": ("NOR3x2_ASAP7_75t_SL", ["A", "B", "C"], "Y"),
    "OR2": ("OR2x2_ASAP7_75t_SL", ["A", "B"], "Y"),
    "OR3": ("OR3x1_ASAP7_75t_SL", ["A", "B", "C"], "Y"),
    "OR4": ("OR4x1_ASAP7_75t_SL", ["A", "B", "C", "D"], "Y"),
    "OR2_4": ("OR2x4_ASAP7_75t_SL", ["A", "B"], "Y"),
    "OR4_2": ("OR4x2_ASAP7_75t_SL", ["A", "B", "C", "D"], "Y"),
    "XNOR2": ("XNOR2x1_ASAP7_75t_SL", ["A", "B"], "Y"),
    "XNOR2_2": ("XNOR2x2_ASAP7_75t_SL", ["A", "B"], "Y"),
    "AO22": ("AO22x1_ASAP7_75t_SL", ["A1", "A2", "B1", "B2"], "Y"),
    "AO22_2": ("AO22x2_ASAP7_75t_SL", ["A1", "A2", "B1", "B2"], "Y"),
    "AO222": ("AO222x2_ASAP7_75t_SL", ["A1", "A2", "B1", "B2", "C1", "C2"], "Y"),
    "AOI22": ("AOI22x1_ASAP7_75t_SL", ["A1", "A2", "B1", "B2"], "Y"),
    "AO21": ("AO21x2_ASAP7_75t_SL", ["A1", "A2", "B"], "Y"),
    "AOI21": ("AOI21x1_ASAP7_75t_SL", ["A1", "A2", "B"], "Y"),
    "AOI211": ("AOI211x1_ASAP7_75t_SL", ["A1", "A2", "B", "C"], "Y"),
    "OA21": ("OA21x2_ASAP7_75t_SL", ["A1", "A2", "B"], "Y"),
}


class Patch(Planner):
    """A plan written gate by gate. A signal is a literal: a net and whether it is inverted."""

    def __init__(self, base, new):
        super().__init__(base, new, [])
        self.cells = {}
        self.rewires = []
        self.new_registers = []
        self.removed_registers = []
        self.counter = 0
        self.inverted = {}
        self.registers = {name.split("$")[0]: name for name in base.cells if base.kind(name) == "register"}
        self.base = base
        self.index = None
        self.readers = defaultdict(int)
        self.depths = {}

    # Values of the base

    def register(self, rtl):
        """A register's output as a literal"""
        name = self.registers.get(rtl)
        if name is None:
            raise SystemExit(f"no register {rtl} in the base")
        master, pins = self.base.cells[name]
        output = self.base.masters[master].outputs[0]
        return pins[output], output == "QN"

    def q(self, rtl):
        """A register's simulated value"""
        net, inverted = self.register(rtl)
        value = self.base.value(net)
        return ~value & MASK if inverted else value

    def port(self, bit):
        return self.base.value(bit)

    def value(self, signal):
        value = self.base.value(signal[0])
        return ~value & MASK if signal[1] else value

    def observed(self, name, pin):
        """Where some register, macro or output port sees a gate's input pin: the values
        at which forcing the pin to 0 and to 1 give a different endpoint value"""
        base = self.base
        start = [base.cells[name][1][output] for output in base.masters[base.cells[name][0]].outputs
                 if base.cells[name][1].get(output) is not None]
        cone, queue, endpoints = set(start), list(start), []
        while queue:
            net = queue.pop()
            for reader, _ in base.readers.get(net, []):
                if reader and base.kind(reader) == "gate":
                    master, pins = base.cells[reader]
                    for output in base.masters[master].outputs:
                        if pins.get(output) is not None and pins[output] not in cone:
                            cone.add(pins[output])
                            queue.append(pins[output])
                else:
                    endpoints.append(net)

        def evaluate(forced):
            values = {}
            for net in start:
                master, pins = base.cells[name]
                library = base.masters[master]
                inputs = {input: base.value(pins[input]) if pins.get(input) is not None else 0
                          for input in library.inputs}
                inputs[pin] = forced
                for output in library.outputs:
                    if pins.get(output) is not None:
                        values[pins[output]] = library.functions[output](inputs)
            for net in endpoints:
                stack = [net]
                while stack:
                    current = stack[-1]
                    if current in values:
                        stack.pop()
                        continue
                    cell, _ = base.driver[current]
                    master, pins = base.cells[cell]
                    library = base.masters[master]
                    missing = [pins[input] for input in library.inputs if pins.get(input) in cone
                               and pins[input] not in values]
                    if missing:
                        stack.extend(missing)
                        continue
                    inputs = {input: (values[pins[input]] if pins[input] in cone else base.value(pins[input]))
                              if pins.get(input) is not None else 0 for input in library.inputs}
                    for output in library.outputs:
                        if pins.get(output) is not None:
                            values[pins[output]] = library.functions[output](inputs)
                    stack.pop()
            return values

        low, high = evaluate(0), evaluate(MASK)
        mask = 0
        for net in endpoints:
            mask |= low[net] ^ high[net]
        return mask

    def find(self, label, value):
        """The base net that carries value, or its inverse, as a literal"""
        if self.index is None:
            self.index = defaultdict(list)
            for net in list(self.base.driver) + self.base.inputs:
                self.index[self.base.value(net)].append(net)
        candidates = [(net, inverted) for inverted, wanted in ((False, value), (True, ~value & MASK))
                      for net in self.index.get(wanted, []) if not net.startswith("clknet")]
        if not candidates:
            raise SystemExit(f"no net of the base carries {label}")
        return min(candidates, key=lambda candidate: (self.depth(candidate[0]), candidate[1], candidate[0]))

    def depth(self, net):
        """Gates between a net and the ports and registers it comes from. The shallowest
        net with a value stands nearest its sources, where the patch should read it."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.depths:
                stack.pop()
                continue
            if current not in self.base.driver or self.base.kind(self.base.driver[current][0]) != "gate":
                self.depths[current] = 0
                stack.pop()
                continue
            master, pins = self.base.cells[self.base.driver[current][0]]
            inputs = [pins[input] for input in self.base.masters[master].inputs if pins.get(input) is not None]
            missing = [input for input in inputs if input not in self.depths]
            if missing:
                stack.extend(missing)
                continue
            self.depths[current] = 1 + max((self.depths[input] for input in inputs), default=0)
            stack.pop()
        return self.depths[net]

    # Cells

    def fresh(self):
        self.counter += 1
        return f"{self.prefix}net_{self.counter}"

    def equal_nets(self, signal):
        """Every base net that carries signal or its inverse, as literals"""
        value = self.base.value(signal[0])
        if signal[1]:
            value = ~value & MASK
        return [(net, False) for net in self.index.get(value, [])] + \
               [(net, True) for net in self.index.get(~value & MASK, [])]

    def literal(self, signal, inverted=False):
        """A net carrying signal, inverted if asked, with an inverter where needed"""
        net, negation = signal
        if negation == inverted:
            return net
        if net not in self.inverted:
            self.inverted[net] = self.gate("INV", (net, False))[0]
        return self.inverted[net]

    def gate(self, kind, *inputs, out=None):
        """A cell of kind on input literals, and its output as a literal"""
        master, pins, output = CELLS[kind]
        out = out or self.fresh()
        connections = {pin: self.literal(signal) for pin, signal in zip(pins, inputs)}
        connections[output] = out
        self.counter += 1
        self.cells[f"{self.prefix}{self.counter}"] = (master, connections)
        return (out, False)

    def flop(self, rtl, data, strength=None):
        """A new register of the patched netlist, by its name there, loading data, with a
        stronger flop of the same kind where its output has many readers. Like the patch's
        gates it is SLVT: at 1.052 ns an RVT flop's clock to output of 161 ps on the grant's
        path into the request crossbar's registers left that path 20 ps short."""
        names = [name for name in self.new.cells if name.split("$")[0] == rtl and self.new.kind(name) == "register"]
        if len(names) != 1:
            raise SystemExit(f"register {rtl} is not once in the patched netlist")
        name = names[0]
        master, pins = self.new.cells[name]
        library = self.new.masters[master]
        output = library.outputs[0]
        clock = next(pin for pin in pins if pin in library.clocks)
        connections = {output: self.fresh(), "D": self.literal(data), clock: ("clock", self.new.clock_root(pins[clock]))}
        if strength is not None:
            master = re.sub(r"x\d+_", f"x{strength}_", master)
        master = slvt(master)
        self.cells[name] = (master, connections)
        self.new_registers.append(name)
        return (connections[output], output == "QN")


def slvt(master):
    return re.sub(r"_ASAP7_75t_(R|L)$", "_ASAP7_75t_SL", master)


def negated(signal):
    return (signal[0], not signal[1])


def plan(patch):
    """The patch, and the base nets whose readers take the new credit condition"""

    # Register and port values of the base
    pending = [[patch.q(f"u_req_port.pending[{LANES * beat + lane}]") for lane in range(LANES)] for beat in range(BEATS)]
    bank = [[[patch.q(f"u_req_port.g_beat[{beat}].bank[{3 * lane + bit}]") for bit in range(3)]
             for lane in range(LANES)] for beat in range(BEATS)]
    credits = [[patch.q(f"u_arbiter.credits[{CREDIT_BITS * slice + bit}]") for bit in range(CREDIT_BITS)]
               for slice in range(SLICES)]
    ready = [patch.q(f"u_req_port.req_ready[{lane}]") for lane in range(LANES)]
    valid = [patch.port(f"req_valid[{lane}]") for lane in range(LANES)]
    op = [[patch.port(f"req_op[{3 * lane + bit}]") for bit in range(3)] for lane in range(LANES)]
    age = [[patch.port(f"req_age[{AGE_BITS * lane + bit}]") for bit in range(AGE_BITS)] for lane in range(LANES)]
    reset = patch.q("rst_q")

    def equals(bits, constant):
        value = MASK
        for index, bit in enumerate(bits):
            value &= bit if constant >> index & 1 else ~bit & MASK
        return value

    def any_of(values):
        result = 0
        for value in values:
            result |= value
        return result

    accepted = [valid[lane] & ready[lane] for lane in range(LANES)]
    free = [~any_of(pending[beat]) & MASK for beat in range(BEATS)]
    write_slot = [free[0], free[1] & ~free[0]]

    # Nets of the base
    asks = [[patch.find(f"asks[{slice}][{beat}]",
                        any_of(pending[beat][lane] & equals(bank[beat][lane], slice) for lane in range(LANES)))
             for beat in range(BEATS)] for slice in range(SLICES)]
    credit_ok = [patch.find(f"credit_ok[{slice}]", any_of(credits[slice])) for slice in range(SLICES)]
    accept = patch.find("accept", any_of(accepted))
    slots = [patch.find(f"write_slot[{beat}]", write_slot[beat]) for beat in range(BEATS)]
    new_adds = [patch.find(f"new_adds next [{lane}]", reset & accepted[lane] & equals(op[lane], OP_ADD))
                for lane in range(LANES)]
    older = patch.find("older", patch.q("u_arbiter.older"))
    older_inverse = negated(patch.register("u_arbiter.older"))
    counters = [[patch.register(f"u_arbiter.credits[{CREDIT_BITS * slice + bit}]") for bit in range(CREDIT_BITS)]
                for slice in range(SLICES)]

    # Each age bit of the accepted slots, whole or in two parts, or else in three parts whose
    # lanes may overlap (one base netlist kept lanes {2, 3}, {0, 1, 6} and {4, 5, 7} of bit 1
    # apart)
    ages = []
    for bit in range(AGE_BITS):
        ones = [accepted[lane] & age[lane][bit] for lane in range(LANES)]
        try:
            ages.append(patch.find(f"age_ones[{bit}]", any_of(ones)))
            continue
        except SystemExit:
            pass
        for subset in range(1, 1 << LANES):
            lanes = [lane for lane in range(LANES) if subset >> lane & 1]
            rest = [lane for lane in range(LANES) if lane not in lanes]
            if lanes[0] != 0:
                continue
            try:
                first = patch.find("", any_of(ones[lane] for lane in lanes))
                second = patch.find("", any_of(ones[lane] for lane in rest))
            except SystemExit:
                continue
            ages.append(patch.gate("OR2", first, second))
            break
        else:
            carried = []
            for subset in range(1, (1 << LANES) - 1):
                try:
                    carried.append((subset, patch.find("", any_of(ones[lane] for lane in range(LANES)
                                                                  if subset >> lane & 1))))
                except SystemExit:
                    continue
            covers = [(a, b, c) for index, a in enumerate(carried) for b in carried[index + 1:]
                      for c in carried if c[0] > b[0] and a[0] | b[0] | c[0] == (1 << LANES) - 1]
            if not covers:
                raise SystemExit(f"no net, pair or triple of nets of the base carries age_ones[{bit}]")
            ages.append(patch.gate("OR3", *(part[1] for part in covers[0])))

    # Port: adds taken, slot loads and instruction starts
    # The adds taken come as two halves, and the gates that load the add flags take both, so
    # that no OR2 stands in series on the lane inputs' path (req_valid[6] ->
    # u_arbiter.slot_adds[0] at +2.0 ps at 1.052 ns with it)
    adds = [patch.gate("OR4_2", *new_adds[:4]), patch.gate("OR4_2", *new_adds[4:])]
    load = [patch.gate("AND2_4", slots[beat], accept) for beat in range(BEATS)]
    unload = [patch.gate("NAND2", slots[beat], accept) for beat in range(BEATS)]
    # The age compare sits beside the request inputs, with an accept of its own there, since
    # the base works out accept in the spine. A bit of the last age flips where an accepted
    # beat's age differs, which also keeps the input ports' hold paths long enough.
    lanes = [patch.find(f"accepted[{lane}]", accepted[lane]) for lane in range(LANES)]
    near_accept = patch.gate("OR2", patch.gate("OR4", *lanes[:4]), patch.gate("OR4", *lanes[4:]))
    differs = []
    for bit in range(AGE_BITS):
        data = patch.fresh()
        last = patch.flop(f"u_req_port.last_age[{bit}]", (data, False))
        differs.append(patch.gate("XNOR2_2", ages[bit], negated(last)))
        patch.gate("XNOR2", negated(last), patch.gate("AND2", near_accept, differs[-1]), out=data)
    new_age = patch.gate("NAND2", patch.gate("NOR3_2", *differs[:3]), patch.gate("NOR3_2", *differs[3:]))
    new_instruction = patch.gate("AND2_4", near_accept, new_age)
    new_start = patch.flop("u_arbiter.new_start", new_instruction)

    # Arbiter: slots that hold adds, beats written last cycle with adds, and beats written
    # last cycle that go on with the instruction
    fresh = [patch.flop(f"u_arbiter.fresh_adds[{beat}]", patch.gate("OA21", *adds, load[beat])) for beat in range(BEATS)]
    # One AOI21 for the NOR of unload and new_instruction: the age compare reaches these flops
    # from the lane inputs, and the AND2 in series had left req_age[37] -> fresh_same[1] at
    # -0.06 ps at 1.052 ns
    fresh_same = [patch.flop(f"u_arbiter.fresh_same[{beat}]", patch.gate("AOI21", near_accept, new_age, unload[beat]),
                             strength=3)
                  for beat in range(BEATS)]
    slot_adds = []
    for beat in range(BEATS):
        data = patch.fresh()
        slot_adds.append(patch.flop(f"u_arbiter.slot_adds[{beat}]", (data, False), strength=3))
        patch.gate("AO222", load[beat], adds[0], load[beat], adds[1], unload[beat], slot_adds[beat], out=data)
    not_reset = negated(patch.register("rst_q"))

    older_value = patch.q("u_arbiter.older")
    for slice in range(SLICES):
        asks_value = [patch.value(asks[slice][beat]) for beat in range(BEATS)]
        turn_value = [~(older_value & asks_value[1]) & MASK, ~(~older_value & asks_value[0]) & MASK]
        asks_turn_value = [asks_value[beat] & turn_value[beat] for beat in range(BEATS)]
        drop = fresh_same

        # Flags and the banks seen
        data = [patch.fresh(), patch.fresh()]
        flags = [patch.flop(f"u_arbiter.first_left[{BEATS * slice + beat}]", (data[beat], False))
                 for beat in range(BEATS)]
        seen_data = patch.fresh()
        seen = patch.flop(f"u_arbiter.banks_seen[{slice}]", (seen_data, False))
        patch.gate("AOI21", patch.gate("OR2", negated(seen), new_start),
                   patch.gate("AOI22", fresh[0], asks[slice][0], fresh[1], asks[slice][1]), not_reset, out=seen_data)
        dropped = [patch.gate("NOR2", negated(drop[beat]), negated(seen)) for beat in range(BEATS)]
        held = [patch.gate("NOR3_2", negated(flags[beat]), negated(slot_adds[beat]), dropped[beat])
                for beat in range(BEATS)]

        # Credit condition of each beat
        short = patch.gate("AND3", *(negated(counters[slice][bit]) for bit in range(2, CREDIT_BITS)))
        conditions = {}

        def condition(beat, inverted):
            """credit_ok[slice][beat], or its inverse"""
            if (beat, inverted) not in conditions:
                if inverted:
                    conditions[(beat, True)] = patch.gate("AO21", short, held[beat], negated(credit_ok[slice]))
                else:
                    conditions[(beat, False)] = patch.gate("AOI21", short, held[beat], negated(credit_ok[slice]))
            return conditions[(beat, inverted)]

        # Requests that have the turn, for the flags
        turn = [patch.gate("NAND2", older, asks[slice][1]), patch.gate("NAND2", older_inverse, asks[slice][0])]
        asks_turn = [patch.gate("AND2", asks[slice][beat], turn[beat]) for beat in range(BEATS)]
        for beat in range(BEATS):
            keep = patch.gate("AOI211", asks_turn[beat], condition(beat, False), negated(flags[beat]), dropped[beat])
            patch.gate("OR2", load[beat], keep, out=data[beat])

        # The base's readers of credits != 0, or of its inverse, take the condition of the
        # beat whose requests alone make them depend on it. Buffers and inverters between
        # such nets keep the old value, and fall dead where the patch does not read them.
        base = patch.base
        equal = patch.equal_nets(credit_ok[slice])
        carriers = {net for net, _ in equal}
        combined = {}
        for net, inverted in equal:
            for name, pin in list(base.readers.get(net, [])):
                if not name or name in patch.cells:
                    continue
                master, pins = base.cells[name]
                library = base.masters[master]
                outputs = [pins.get(output) for output in library.outputs]
                if base.kind(name) == "gate" and any(output in carriers for output in outputs):
                    continue
                beats = [beat for beat in range(BEATS)
                         if base.kind(name) == "gate" and not patch.observed(name, pin) & ~asks_turn_value[beat]]
                if beats:
                    target = condition(beats[0], inverted)
                else:
                    # Only the beat with the turn is sent, and a slice without requests
                    # sends nothing, so the condition of beat 1 serves where it has the
                    # turn and that of beat 0 elsewhere.
                    if not combined:
                        combined["select"] = patch.gate("NAND2", asks[slice][1], turn[1])
                    if inverted not in combined:
                        combined[inverted] = patch.gate("AOI22" if inverted else "AO22_2", asks_turn[1],
                                                        condition(1, False), combined["select"],
                                                        condition(0, False))
                    target = combined[inverted]
                patch.rewires.append((name, pin, patch.literal(target)))
                patch.readers[beats[0] if beats else "both"] += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE, held in both")
    parser.add_argument("--skip", action="append", default=[],
                        help="INSTANCE/PIN or port bit left out of the comparison (regular expression)")
    parser.add_argument("--limit", type=int, default=0, help="most cells the plan may add (0: no limit)")
    parser.add_argument("--plan", required=True, help="Tcl plan to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    args = parser.parse_args()

    used = set()
    for path in (args.base, args.new):
        used.update(master for master, _ in cone.INSTANCE.findall(Path(path).read_text()) if master not in cone.KEYWORDS)
    used.update(cone.scan_twin(master) for master in list(used) if master.startswith("DFFHQN"))
    used.update(master for master, _, _ in CELLS.values())
    used.update(["DFFHQNx3_ASAP7_75t_R", "SDFHx3_ASAP7_75t_R"])
    used.update(slvt(master) for master in list(used) if master.startswith(("DFFHQN", "SDFH")))
    masters = {name: Master(cell) for name, cell in read_cells(args.lib, used).items()}
    if used - masters.keys():
        raise SystemExit(f"no Liberty for {' '.join(sorted(used - masters.keys()))}")

    held = {port: int(value) for port, value in (item.split("=") for item in args.hold)}
    base = Netlist.read(args.base, masters, held)
    new = Netlist.read(args.new, masters, held)
    rtl_names = {name.split("$")[0]: name for name in base.cells if base.kind(name) == "register"}
    renamed = {name: rtl_names[name.split("$")[0]] for name in new.cells
               if new.kind(name) == "register" and name not in base.cells and name.split("$")[0] in rtl_names}
    if renamed:
        new = Netlist(masters, held, new.inputs, new.outputs,
                      {renamed.get(name, name): cell for name, cell in new.cells.items()})

    patch = Patch(base, new)
    patch.skip = [re.compile(pattern) for pattern in args.skip]
    plan(patch)

    failures, edited, dead = patch.check()
    if failures:
        raise SystemExit(f"the patch differs at {len(failures)} endpoints: {', '.join(failures[:10])}")
    added = sum(1 for name in patch.cells if name in edited.cells)
    if args.limit and added > args.limit:
        raise SystemExit(f"the patch adds {added} cells, more than the {args.limit} an ECO may add")
    counterexample, proved = prove(patch, edited, Path(args.plan).parent)
    if counterexample is not None:
        vector, endpoints = counterexample
        raise SystemExit(f"the proof finds {', '.join(endpoints[:5])} differing")
    print(f"the patch is proved at the {proved} endpoints its edits reach")

    added, rewired, removed = write_plan(patch, edited, dead, args.plan)
    summary = {
        "mode": "gate-level patch",
        "cells_added": added,
        "registers_added": sorted(patch.new_registers),
        "cells_removed": removed,
        "registers_removed": [],
        "pins_rewired": rewired,
    }
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{added} cells added ({len(patch.new_registers)} registers), {removed} removed, {rewired} pins rewired "
          f"(beat 0: {patch.readers[0]}, beat 1: {patch.readers[1]}, both: {patch.readers['both']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
