#!/usr/bin/env python3
"""Bit-exact reference model of the ATU memory, load returns, counters and flags."""

import argparse
import sys
from typing import NamedTuple

LOAD = 0
STORE = 1
ADD = 2
OP_NAMES = {"load": LOAD, "store": STORE, "add": ADD}

WORDS = 16384
LANE_SLOTS = 8
CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN_BIT = 0x80000000
REVISIONS = ("base", "signed_zero")

IDENTITY = 0x41545530
STATUS_IDLE = 1 << 1
STATUS_ILLEGAL_OP = 1 << 2
STATUS_AGE_MISMATCH = 1 << 3


def fp32_add(a_bits, b_bits):
    a_bits &= 0xFFFFFFFF
    b_bits &= 0xFFFFFFFF
    a_sign = a_bits >> 31
    b_sign = b_bits >> 31
    a_exponent = (a_bits >> 23) & 0xFF
    b_exponent = (b_bits >> 23) & 0xFF
    a_fraction = a_bits & 0x7FFFFF
    b_fraction = b_bits & 0x7FFFFF

    # NaN and infinity
    if (a_exponent == 0xFF and a_fraction) or (b_exponent == 0xFF and b_fraction):
        return CANONICAL_NAN
    if a_exponent == 0xFF and b_exponent == 0xFF:
        if a_sign != b_sign:
            return CANONICAL_NAN
        return (a_sign << 31) | POSITIVE_INFINITY
    if a_exponent == 0xFF:
        return (a_sign << 31) | POSITIVE_INFINITY
    if b_exponent == 0xFF:
        return (b_sign << 31) | POSITIVE_INFINITY

    # Zeros, with denormal inputs taken as zero of their sign
    a_zero = a_exponent == 0
    b_zero = b_exponent == 0
    if a_zero and b_zero:
        return (a_sign & b_sign) << 31
    if a_zero:
        return b_bits
    if b_zero:
        return a_bits

    # Exact sum on a common scale of 2^(low_exponent - 150)
    low_exponent = min(a_exponent, b_exponent)
    a_value = ((1 << 23) | a_fraction) << (a_exponent - low_exponent)
    b_value = ((1 << 23) | b_fraction) << (b_exponent - low_exponent)
    total = (-a_value if a_sign else a_value) + (-b_value if b_sign else b_value)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # Round to 24 bits, nearest even
    shift = magnitude.bit_length() - 24
    if shift > 0:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
            if significand == 1 << 24:
                significand >>= 1
                shift += 1
    else:
        significand = magnitude << -shift
    exponent = low_exponent + shift

    # Overflow and flush
    if exponent >= 0xFF:
        return (sign << 31) | POSITIVE_INFINITY
    if exponent <= 0:
        return sign << 31
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


def quad_sum(leaves, revision="base"):
    """Sum of leaves 0..3 as (l0 + l1) + (l2 + l3); None marks an absent leaf."""
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}")
    if len(leaves) != 4 or all(leaf is None for leaf in leaves):
        raise ValueError("a quad group needs four leaf positions and one present leaf")

    if revision == "base":
        operands = [0 if leaf is None else leaf for leaf in leaves]
        return fp32_add(fp32_add(operands[0], operands[1]), fp32_add(operands[2], operands[3]))

    def pass_or_add(left, right):
        if left is None:
            return right
        if right is None:
            return left
        return fp32_add(left, right)

    return pass_or_add(pass_or_add(leaves[0], leaves[1]), pass_or_add(leaves[2], leaves[3]))


class Request(NamedTuple):
    valid: bool
    op: int
    addr: int
    data: int
    lane: int
    age: int


class ContractError(ValueError):
    pass


class AtuModel:
    def __init__(self, revision="base", credit_eco=False, image=None, check_contract=True,
                 keep_history=False):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.credit_eco = credit_eco
        self.check_contract = check_contract
        self.keep_history = keep_history

        if image is None:
            self.memory = [0] * WORDS
        else:
            if len(image) != WORDS:
                raise ValueError(f"an image holds {WORDS} words")
            self.memory = [word & 0xFFFFFFFF for word in image]
        self.history = {}

        self.beat_count = 0
        self.counts = {"load": 0, "store": 0, "add": 0}
        self.illegal_op = False
        self.age_mismatch = False
        self._forget_instruction()

    def _forget_instruction(self):
        self._instruction_age = None
        self._instruction_last_lane = -1
        self._instruction_quads = set()

    # Slot requests

    @staticmethod
    def _request(slot):
        if slot is None:
            return None
        if not isinstance(slot, Request):
            slot = Request(*slot)
        return slot if slot.valid else None

    def _check_beat(self, valid_slots):
        lanes = [request.lane for _, request in valid_slots]
        for lane in lanes:
            if not 0 <= lane < 32:
                raise ContractError(f"lane {lane} out of range")
        if any(later <= earlier for earlier, later in zip(lanes, lanes[1:])):
            raise ContractError(f"lanes {lanes} do not increase with the slot")

        ages = {request.age & 0x3F for _, request in valid_slots}
        if len(ages) > 1:
            self.age_mismatch = True
        age = valid_slots[0][1].age & 0x3F
        quads = {lane >> 2 for lane in lanes}

        if age == self._instruction_age:
            if self.check_contract:
                if lanes[0] <= self._instruction_last_lane:
                    raise ContractError(f"beat of age {age} goes back to lane {lanes[0]}")
                if quads & self._instruction_quads:
                    raise ContractError(f"quads {sorted(quads & self._instruction_quads)} "
                                        f"split over beats of age {age}")
            self._instruction_quads |= quads
        else:
            if self.check_contract and self._instruction_age is not None:
                expected = (self._instruction_age + 1) & 0x3F
                if age != expected:
                    raise ContractError(f"age {age} follows age {self._instruction_age}")
            self._instruction_age = age
            self._instruction_quads = set(quads)
        self._instruction_last_lane = lanes[-1]

    # Execution

    def apply_beat(self, slots):
        """Run one accepted beat; returns the eight ret_data words, or None without loads."""
        if len(slots) > LANE_SLOTS:
            raise ValueError(f"a beat has at most {LANE_SLOTS} slots")
        requests = [self._request(slot) for slot in slots]
        valid_slots = [(index, request) for index, request in enumerate(requests)
                       if request is not None]
        if not valid_slots:
            return None
        self._check_beat(valid_slots)
        beat = self.beat_count
        self.beat_count += 1

        # Quad groups and the slot that completes each
        groups = {}
        for index, request in valid_slots:
            if request.op == ADD:
                key = (request.lane >> 2, (request.addr >> 2) & (WORDS - 1))
                leaves, _ = groups.get(key, ([None] * 4, None))
                leaves[request.lane & 3] = request.data & 0xFFFFFFFF
                groups[key] = (leaves, index)

        returns = [0] * LANE_SLOTS
        has_load = False
        for index, request in valid_slots:
            word = (request.addr >> 2) & (WORDS - 1)
            if request.op == LOAD:
                self.counts["load"] += 1
                returns[index] = self.memory[word]
                has_load = True
            elif request.op == STORE:
                self.counts["store"] += 1
                self._write(word, request.data & 0xFFFFFFFF, beat)
            elif request.op == ADD:
                self.counts["add"] += 1
                leaves, last_index = groups[(request.lane >> 2, word)]
                if index == last_index:
                    total = quad_sum(leaves, self.revision)
                    self._write(word, fp32_add(self.memory[word], total), beat)
            else:
                self.illegal_op = True

        return returns if has_load else None

    def _write(self, word, value, beat):
        if self.keep_history:
            self.history.setdefault(word, [(-1, self.memory[word])]).append((beat, value))
        self.memory[word] = value

    # Reads and resets

    def read_word(self, word):
        return self.memory[word & (WORDS - 1)]

    def read_address(self, addr):
        return self.read_word(addr >> 2)

    def image(self):
        return list(self.memory)

    def write_word(self, word, value):
        self.memory[word & (WORDS - 1)] = value & 0xFFFFFFFF

    def values_since(self, word, beat):
        """Values a word may hold after a core reset that hit beats from this one on."""
        if not self.keep_history:
            raise RuntimeError("the model was built without keep_history")
        changes = self.history.get(word, [(-1, self.memory[word])])
        before = [value for changed, value in changes if changed < beat]
        after = [value for changed, value in changes if changed >= beat]
        return before[-1:] + after

    def core_reset(self):
        self.counts = {name: 0 for name in self.counts}
        self._forget_instruction()

    def clear_errors(self, data):
        if data & STATUS_ILLEGAL_OP:
            self.illegal_op = False
        if data & STATUS_AGE_MISMATCH:
            self.age_mismatch = False

    def ring_register(self, register):
        """Ring read of an idle block once the last snapshot has landed."""
        if register == 0:
            return IDENTITY
        if register == 1:
            status = STATUS_IDLE
            if self.illegal_op:
                status |= STATUS_ILLEGAL_OP
            if self.age_mismatch:
                status |= STATUS_AGE_MISMATCH
            return status
        if register in (3, 4, 5):
            name = ("load", "store", "add")[register - 3]
            return self.counts[name] & 0xFFFFFFFF
        return 0


# Instruction lists and hex files

def parse_op(text):
    if text.lower() in OP_NAMES:
        return OP_NAMES[text.lower()]
    op = int(text, 0)
    if not 0 <= op < 8:
        raise ValueError(f"op {op} out of range")
    return op


def read_instruction_list(lines):
    beats = []
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "beat":
            beats.append([None] * LANE_SLOTS)
            continue
        if not beats:
            raise ValueError(f"line {number}: slot before the first beat")
        if len(fields) != 6:
            raise ValueError(f"line {number}: expected slot op lane age address data")
        slot = int(fields[0])
        if not 0 <= slot < LANE_SLOTS or beats[-1][slot] is not None:
            raise ValueError(f"line {number}: bad or repeated slot {slot}")
        beats[-1][slot] = Request(True, parse_op(fields[1]), int(fields[4], 16) & 0xFFFF,
                                  int(fields[5], 16) & 0xFFFFFFFF, int(fields[2]),
                                  int(fields[3]))
    return beats


def read_image(path):
    with open(path) as handle:
        words = [int(token, 16) for line in handle
                 for token in line.split("//", 1)[0].split()]
    if len(words) != WORDS:
        raise ValueError(f"{path}: {len(words)} words, expected {WORDS}")
    return words


def pack_beat(slots):
    packed = 0
    for index, request in enumerate(slots):
        if request is None:
            continue
        field = ((1 if request.valid else 0) << 62 | (request.op & 7) << 59
                 | (request.lane & 0x1F) << 54 | (request.age & 0x3F) << 48
                 | (request.addr & 0xFFFF) << 32 | (request.data & 0xFFFFFFFF))
        packed |= field << (64 * index)
    return packed


def pack_return(returns):
    packed = 0
    for index, word in enumerate(returns):
        packed |= word << (32 * index)
    return packed


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Run an ATU instruction list through the reference model.",
        epilog="Each line of an instruction list is 'beat' or 'SLOT OP LANE AGE ADDRESS DATA', "
               "with OP load, store, add or 0..7, SLOT, LANE and AGE decimal, ADDRESS and DATA "
               "hex; '#' starts a comment. Standard output has 'ret BEAT D0 .. D7' for each "
               "return, 'word INDEX VALUE' for each word that differs from the starting image, "
               "then 'count OP N' and 'flag NAME 0|1'.")
    parser.add_argument("instructions", help="instruction list, or - for standard input")
    parser.add_argument("--revision", choices=REVISIONS, default="base")
    parser.add_argument("--credit-eco", action="store_true",
                        help="credit ECO revision, which changes timing and no result")
    parser.add_argument("--initial", metavar="FILE", help="starting image, 16384 hex words")
    parser.add_argument("--image", metavar="FILE", help="write the final image")
    parser.add_argument("--returns", metavar="FILE", help="write ret_data[255:0] per return")
    parser.add_argument("--beats", metavar="FILE", help="write the packed request beats")
    parser.add_argument("--no-check", action="store_true",
                        help="skip the checks of age order and beat order between beats")
    arguments = parser.parse_args(argv)

    if arguments.instructions == "-":
        beats = read_instruction_list(sys.stdin)
    else:
        with open(arguments.instructions) as handle:
            beats = read_instruction_list(handle)
    initial = read_image(arguments.initial) if arguments.initial else None
    model = AtuModel(arguments.revision, arguments.credit_eco, initial,
                     check_contract=not arguments.no_check)
    start = model.image()

    returns = []
    for slots in beats:
        beat = model.beat_count
        try:
            data = model.apply_beat(slots)
        except ContractError as error:
            print(f"atu_model: beat {beat}: {error}", file=sys.stderr)
            return 1
        if data is not None:
            returns.append(data)
            print("ret", beat, " ".join(f"{word:08x}" for word in data))

    for index, (before, after) in enumerate(zip(start, model.memory)):
        if before != after:
            print(f"word {index:04x} {after:08x}")
    for name, count in model.counts.items():
        print("count", name, count)
    print("flag illegal_op", int(model.illegal_op))
    print("flag age_mismatch", int(model.age_mismatch))

    if arguments.image:
        with open(arguments.image, "w") as handle:
            handle.writelines(f"{word:08x}\n" for word in model.memory)
    if arguments.returns:
        with open(arguments.returns, "w") as handle:
            handle.writelines(f"{pack_return(data):064x}\n" for data in returns)
    if arguments.beats:
        with open(arguments.beats, "w") as handle:
            handle.writelines(f"{pack_beat(slots):0128x}\n" for slots in beats
                              if any(slot is not None for slot in slots))
    return 0


if __name__ == "__main__":
    sys.exit(main())
