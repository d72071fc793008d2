#!/usr/bin/env python3
"""Vectors for the FP32 adder unit testbench."""

import argparse
import os
import random
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

from atu_model import fp32_add  # noqa: E402
from fp_reach import reach_pairs  # noqa: E402

QUIET_NAN = 0x7FC00000
MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
RANDOM_PAIRS = 200_000
TRACE_SLOTS = 420_000

IDLE = 0
STORE = 1
ADD = 2


# Reference add: numpy binary32 with denormals flushed by hand on both sides
def flush_denormals(bits):
    denormal = (bits & 0x7F800000) == 0
    return np.where(denormal, bits & 0x80000000, bits).astype(np.uint32)


def fp_add(a, b):
    a = flush_denormals(np.asarray(a, dtype=np.uint32))
    b = flush_denormals(np.asarray(b, dtype=np.uint32))
    total = (a.view(np.float32) + b.view(np.float32)).view(np.uint32)
    total = flush_denormals(total)
    nan = ((total & 0x7F800000) == 0x7F800000) & ((total & 0x007FFFFF) != 0)
    return np.where(nan, np.uint32(QUIET_NAN), total).astype(np.uint32)


# The same on one pair, for the sequential trace
def flush_one(bits):
    return bits & 0x80000000 if (bits & 0x7F800000) == 0 else bits


def fp_add_one(a, b):
    x = np.uint32(flush_one(a)).view(np.float32)
    y = np.uint32(flush_one(b)).view(np.float32)
    total = flush_one(int((x + y).view(np.uint32)))
    if (total & 0x7F800000) == 0x7F800000 and total & 0x007FFFFF:
        return QUIET_NAN
    return total


def pack(sign, exponent, mantissa):
    return (sign << 31) | (exponent << 23) | mantissa


def value(x):
    return int(np.array([x], dtype=np.float32).view(np.uint32)[0])


# Corners, each as a pair of bit patterns
def directed_pairs():
    one = value(1.0)
    two = value(2.0)
    pairs = []

    # NaN in, inf against inf
    for nan in (0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF, 0x7FFFFFFF):
        for other in (0, 0x80000000, one, 0x7F800000, 0xFF800000, nan, 0x00000001):
            pairs.append((nan, other))
            pairs.append((other, nan))
    pairs += [(0x7F800000, 0x7F800000), (0xFF800000, 0xFF800000),
              (0x7F800000, 0xFF800000), (0xFF800000, 0x7F800000)]
    for other in (0, 0x80000000, one, 0x80000001, MAX_NORMAL, 0xFF7FFFFF, 0x00400000):
        pairs += [(0x7F800000, other), (other, 0xFF800000)]

    # Overflow, with and without a rounding carry
    pairs += [(MAX_NORMAL, MAX_NORMAL), (0xFF7FFFFF, 0xFF7FFFFF),
              (MAX_NORMAL, 0x73000000), (MAX_NORMAL, 0x72FFFFFF),
              (MAX_NORMAL, 0x73000001), (0x7F7FFFFE, 0x73000000),
              (0x7F000000, 0x7F000000), (0x7F7FFFFF, 0xF3000000),
              (0xFF7FFFFF, 0xF3000000)]

    # Denormal inputs and tiny results
    denormals = (0x00000001, 0x007FFFFF, 0x00400000, 0x80000001, 0x807FFFFF)
    for d in denormals:
        for other in denormals + (0, 0x80000000, MIN_NORMAL, 0x80800000, one, 0x80800001):
            pairs.append((d, other))
    pairs += [(0x00800001, 0x80800000), (0x80800001, 0x00800000),
              (0x00C00000, 0x80800000), (0x80C00000, 0x00800000),
              (0x01000000, 0x80800000), (0x01000001, 0x80800000),
              (0x00FFFFFF, 0x80800000), (0x00800000, 0x00800000),
              (0x80800000, 0x80800000), (0x00800000, 0x80800000),
              (0x01000000, 0x80FFFFFF), (0x01800000, 0x817FFFFF)]

    # Signed zeros and exact cancellation
    for z1 in (0, 0x80000000):
        for z2 in (0, 0x80000000):
            pairs.append((z1, z2))
    for x in (one, two, MAX_NORMAL, MIN_NORMAL, 0x12345678, 0x3FFFFFFF, 0x00FFFFFF):
        pairs += [(x, x ^ 0x80000000), (x ^ 0x80000000, x), (x, 0), (0x80000000, x)]

    # Ties to even, carries out of rounding
    pairs += [(one, 0x33800000), (one, 0x33800001), (0x3F800001, 0x33800000),
              (0x3F800001, 0xB3800000), (one, 0xB3800000), (two, 0xB3800000),
              (0x3FFFFFFF, 0x33800000), (0x3FFFFFFF, 0x34000000),
              (0x3F7FFFFF, 0x33800000), (0x3F7FFFFF, 0x33000000),
              (0x4B7FFFFF, 0x3F000000), (0x4B7FFFFF, 0x3F000001),
              (0x4B000001, 0x3F000000), (0x4B000001, 0xBF000000)]
    for shift in range(1, 30):
        half = (0x3F800000 - (shift << 23)) & 0x7F800000
        pairs += [(one, half), (0x3F800001, half), (one, half | 0x80000000),
                  (0x3F800001, half | 0x80000000), (0x3FFFFFFF, half)]

    # Massive cancellation
    for ulps in (1, 2, 3, 0x7FFF, 0x3FFFFF, 0x7FFFFE):
        for base in (one, 0x40FFFFFF, 0x00800000, 0x7F000000):
            pairs += [(base + ulps, base ^ 0x80000000), (base ^ 0x80000000, base + ulps)]
    pairs += [(two, 0xBFFFFFFF), (0x40000001, 0xBFFFFFFF), (0x40000000, 0xBF7FFFFF),
              (0x3F800000, 0xBF7FFFFF), (0x00800000, 0x80FFFFFF)]

    # Rounding carries into the exponent, the alignment clamp, every sticky position
    pairs += reach_pairs(full=True)

    return pairs


# The directed pairs take their sums from the reference model, and the numpy
# add must agree with it there
def check_directed(pairs):
    a = np.array([p[0] for p in pairs], dtype=np.uint32)
    b = np.array([p[1] for p in pairs], dtype=np.uint32)
    for (x, y), fast in zip(pairs, fp_add(a, b)):
        if int(fast) != fp32_add(x, y):
            raise SystemExit(f"numpy and the model differ on {x:08x} + {y:08x}")


class OperandSource:
    """Operands with exponents biased toward the cases that matter."""

    def __init__(self, rng):
        self.rng = rng

    def pick(self, low, high):
        return low + int(self.rng.random() * (high - low))

    def mantissa(self):
        pick = self.pick(0, 10)
        if pick < 6:
            return self.rng.getrandbits(23)
        if pick == 6:
            return 0x7FFFFF
        if pick == 7:
            return 0
        if pick == 8:
            return 1 << self.pick(0, 23)
        return (self.rng.getrandbits(23) >> self.pick(0, 23)) << self.pick(0, 8) & 0x7FFFFF

    def special(self):
        return self.rng.choice([0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000,
                                0x7F800001 + self.rng.getrandbits(22),
                                self.pick(1, 1 << 23),
                                0x80000000 | self.pick(1, 1 << 23),
                                MAX_NORMAL, 0xFF7FFFFF, MIN_NORMAL, 0x80800000])

    def exponent(self):
        pick = self.pick(0, 10)
        if pick < 4:
            return self.pick(1, 255)
        if pick < 7:
            return self.pick(110, 145)
        if pick < 8:
            return self.pick(230, 255)
        return self.pick(1, 30)

    def lone(self):
        if self.pick(0, 40) == 0:
            return self.special()
        return pack(self.pick(0, 2), self.exponent(), self.mantissa())

    def partner(self, a):
        """A second operand chosen against the first."""
        a_exponent = (a >> 23) & 0xFF
        if a_exponent in (0, 255) or self.pick(0, 10) == 0:
            return self.lone()
        if self.pick(0, 50) == 0:
            return self.special()

        sign = (a >> 31) ^ self.pick(0, 2)
        pick = self.pick(0, 20)
        if pick < 6:
            distance = 0
        elif pick < 9:
            distance = 1
        elif pick < 11:
            distance = 2
        elif pick < 17:
            distance = self.pick(3, 27)
        else:
            distance = self.pick(27, 60)
        if self.pick(0, 2):
            distance = -distance
        exponent = a_exponent - distance
        if not 1 <= exponent <= 254:
            exponent = a_exponent + distance
        if not 1 <= exponent <= 254:
            exponent = self.pick(1, 255)

        mantissa = self.mantissa()
        style = self.pick(0, 8)
        if style == 0:
            # Near the other operand, for cancellation
            mantissa = ((a & 0x7FFFFF) ^ self.rng.getrandbits(self.pick(1, 24))) & 0x7FFFFF
        elif style == 1 and 0 < abs(distance) < 24:
            # Exactly half an ulp of the larger operand is shifted out
            step = abs(distance)
            mantissa = (mantissa & ~((1 << step) - 1) & 0x7FFFFF) | (1 << (step - 1))
        return pack(sign, exponent, mantissa)

    def pair(self):
        a = self.lone()
        return a, self.partner(a)


def write_pairs(path, source):
    pairs = directed_pairs()
    check_directed(pairs)
    pairs += [source.pair() for _ in range(RANDOM_PAIRS)]
    a = np.array([p[0] for p in pairs], dtype=np.uint32)
    b = np.array([p[1] for p in pairs], dtype=np.uint32)
    total = fp_add(a, b)
    with open(path, "w") as out:
        for x, y, s in zip(a, b, total):
            out.write(f"{x:08x} {y:08x} {s:08x}\n")
    return len(pairs)


# Issue slots of one slice: idle, store or add group, one a slot. An add waits
# until its word's last writer is three slots back, as the sort window does.
def write_trace(path, source):
    # Words one bit apart, to catch a weak word compare
    words = [0x2A5 ^ (1 << i) for i in range(11)] + [0x2A5, 0x000, 0x7FF, 0x5A5, 0x6A4]
    last_write = {}
    memory = {}
    slots = []

    # Directed pairs first: store a, then add b after each spacing
    for index, (a, b) in enumerate(directed_pairs()):
        word = words[index % len(words)]
        spacing = 3 + index % 7
        slots.append((STORE, word, a, 0))
        slots += [(IDLE, 0, 0, 0)] * (spacing - 1)
        memory[word] = fp_add_one(a, b)
        slots.append((ADD, word, b, memory[word]))
        last_write[word] = len(slots) - 1
    slots += [(IDLE, 0, 0, 0)] * 9

    for _ in range(TRACE_SLOTS):
        slot = len(slots)
        pick = source.pick(0, 100)
        if pick < 6:
            slots.append((IDLE, 0, 0, 0))
            continue
        if pick < 40:
            word = words[source.pick(0, len(words))]
            data = source.lone()
            memory[word] = data
            last_write[word] = slot
            slots.append((STORE, word, data, 0))
            continue

        ready = [w for w in words if last_write.get(w, -100) <= slot - 3]
        if not ready:
            slots.append((IDLE, 0, 0, 0))
            continue
        want = source.pick(3, 10)
        near = [w for w in ready if min(slot - last_write.get(w, -100), 9) == want]
        word = near[source.pick(0, len(near))] if near else ready[source.pick(0, len(ready))]
        a = memory.get(word, 0)
        b = source.partner(a)
        total = fp_add_one(a, b)
        memory[word] = total
        last_write[word] = slot
        slots.append((ADD, word, b, total))

    with open(path, "w") as out:
        for op, word, data, expected in slots:
            out.write(f"{op} {word:03x} {data:08x} {expected:08x}\n")
    return sum(1 for s in slots if s[0] == ADD)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="build/unit")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    np.seterr(all="ignore")
    source = OperandSource(random.Random(args.seed))
    pairs = write_pairs(os.path.join(args.out, "fp_pairs.txt"), source)
    adds = write_trace(os.path.join(args.out, "acc_trace.txt"), source)
    print(f"{pairs} pairs, {adds} accumulate groups in {args.out}")


if __name__ == "__main__":
    main()
