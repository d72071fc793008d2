# Tests of the reference model's FP32 rules, quad groups and ordering
import random
import subprocess
import sys
from pathlib import Path

import pytest

from model.atu_model import (ADD, CANONICAL_NAN, LOAD, STORE, AtuModel, ContractError,
                             Request, fp32_add, quad_sum, read_image)

numpy = pytest.importorskip("numpy")

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
ONE = 0x3F800000
TWO = 0x40000000
FIVE = 0x40A00000
EIGHT = 0x41000000
TEN = 0x41200000
THIRTEEN = 0x41500000
TWO_TO_MINUS_24 = 0x33800000
NEGATIVE_ZERO = 0x80000000


# Independent FP32 add on the host's float32, with flushing around it

def flush(bits):
    bits = numpy.asarray(bits, dtype=numpy.uint32)
    denormal = (bits & 0x7F800000) == 0
    return numpy.where(denormal, bits & 0x80000000, bits).astype(numpy.uint32)


def numpy_add(a_bits, b_bits):
    a = flush(a_bits).view(numpy.float32)
    b = flush(b_bits).view(numpy.float32)
    with numpy.errstate(all="ignore"):
        result = (a + b).astype(numpy.float32).view(numpy.uint32)
    result = flush(result)
    is_nan = ((result & 0x7F800000) == 0x7F800000) & ((result & 0x7FFFFF) != 0)
    return numpy.where(is_nan, numpy.uint32(CANONICAL_NAN), result).astype(numpy.uint32)


def random_operands(generator, count):
    pairs = []
    for _ in range(count):
        kind = generator.randrange(6)
        if kind == 0:
            a, b = generator.getrandbits(32), generator.getrandbits(32)
        else:
            if kind == 1:
                exponent = generator.randrange(1, 255)
            elif kind == 2:
                exponent = generator.randrange(0, 8)
            elif kind == 3:
                exponent = generator.randrange(247, 255)
            else:
                exponent = generator.randrange(100, 160)
            spread = 30 if kind == 5 else 3
            b_exponent = min(max(exponent + generator.randint(-spread, spread), 0), 254)
            a = (generator.getrandbits(1) << 31 | exponent << 23
                 | generator.getrandbits(23))
            b_fraction = 0 if kind == 5 else generator.getrandbits(23)
            b = generator.getrandbits(1) << 31 | b_exponent << 23 | b_fraction
        pairs.append((a, b))
    return pairs


# FP32 add

@pytest.mark.parametrize("a, b, expected", [
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0x3F800000, 0xBF800000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x80000001, 0x80000000, 0x80000000),
    (0x00000001, 0x80000000, 0x00000000),
    (0x00800000, 0x80C00000, 0x80000000),
    (0x80800000, 0x00C00000, 0x00000000),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (0x7F7FFFFF, 0x72800000, 0x7F7FFFFF),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFF, 0x73800000, 0x7F800000),
    (0x7F800000, 0xFF800000, 0x7FC00000),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0x7FA00000, 0x3F800000, 0x7FC00000),
    (0xFFFFFFFF, 0x00000000, 0x7FC00000),
    (0x7F800001, 0x7F800000, 0x7FC00000),
    (0xFF800000, 0x7F7FFFFF, 0xFF800000),
    (0x3F800000, 0x00000000, 0x3F800000),
    (0x3F800000, 0x007FFFFF, 0x3F800000),
    (0x00800000, 0x00800000, 0x01000000),
    (0x3F7FFFFF, 0x33800000, 0x3F800000),
    (0x4B7FFFFF, 0x3F000000, 0x4B800000),
])
def test_fp32_add_corners(a, b, expected):
    assert fp32_add(a, b) == expected
    assert fp32_add(b, a) == expected


def test_fp32_add_matches_host_float32():
    generator = random.Random(7)
    pairs = random_operands(generator, 30000)
    a = numpy.array([pair[0] for pair in pairs], dtype=numpy.uint32)
    b = numpy.array([pair[1] for pair in pairs], dtype=numpy.uint32)
    expected = numpy_add(a, b)
    mismatches = [(f"{x:08x}", f"{y:08x}", f"{fp32_add(x, y):08x}", f"{int(e):08x}")
                  for (x, y), e in zip(pairs, expected) if fp32_add(x, y) != int(e)]
    assert mismatches[:5] == []


def test_fp32_add_exhausts_small_cancellations():
    # Every exponent pair near the flush threshold, both sign mixes
    fractions = (0, 1, 0x400000, 0x7FFFFF)
    pairs = [(sa << 31 | ea << 23 | fa, sb << 31 | eb << 23 | fb)
             for ea in range(0, 5) for eb in range(0, 5) for fa in fractions
             for fb in fractions for sa in (0, 1) for sb in (0, 1)]
    a = numpy.array([pair[0] for pair in pairs], dtype=numpy.uint32)
    b = numpy.array([pair[1] for pair in pairs], dtype=numpy.uint32)
    expected = numpy_add(a, b)
    assert [fp32_add(x, y) for x, y in pairs] == [int(e) for e in expected]


def test_fp32_add_commutes():
    generator = random.Random(11)
    for a, b in random_operands(generator, 5000):
        assert fp32_add(a, b) == fp32_add(b, a)


# Quad tree

def test_quad_sum_shape():
    leaves = [ONE, TWO_TO_MINUS_24, TWO_TO_MINUS_24, TWO_TO_MINUS_24]
    assert quad_sum(leaves) == 0x3F800001
    sequential = 0
    for leaf in leaves:
        sequential = fp32_add(sequential, leaf)
    assert sequential == ONE


def test_quad_sum_absent_leaves():
    assert quad_sum([NEGATIVE_ZERO, NEGATIVE_ZERO, None, None], "base") == 0
    assert quad_sum([NEGATIVE_ZERO, NEGATIVE_ZERO, None, None], "signed_zero") == NEGATIVE_ZERO
    assert quad_sum([None, None, None, NEGATIVE_ZERO], "base") == 0
    assert quad_sum([None, None, None, NEGATIVE_ZERO], "signed_zero") == NEGATIVE_ZERO
    assert quad_sum([ONE, None, TWO, None], "base") == 0x40400000
    assert quad_sum([ONE, None, TWO, None], "signed_zero") == 0x40400000
    # a lone leaf passes unchanged in the ECO and is flushed later
    assert quad_sum([None, 0x80000001, None, None], "signed_zero") == 0x80000001
    assert quad_sum([None, 0x80000001, None, None], "base") == 0
    with pytest.raises(ValueError):
        quad_sum([None] * 4)


def test_revisions_differ_only_in_zero_sign():
    generator = random.Random(3)
    values = [0, NEGATIVE_ZERO, 0x80000001, 0x00000001, ONE, 0xBF800000, 0x7FC00001]
    for _ in range(3000):
        leaves = [generator.choice(values + [None]) for _ in range(4)]
        if all(leaf is None for leaf in leaves):
            continue
        memory = generator.choice(values)
        base = fp32_add(memory, quad_sum(leaves, "base"))
        signed_zero = fp32_add(memory, quad_sum(leaves, "signed_zero"))
        assert base == signed_zero or (base | signed_zero) & 0x7FFFFFFF == 0


# Beats

def run(beats, revision="base", image=None):
    model = AtuModel(revision, image=image)
    returns = [model.apply_beat(beat) for beat in beats]
    return model, returns


def slot(op, lane, age, word, data=0):
    return Request(True, op, word << 2, data, lane, age)


def test_interface_examples():
    model, returns = run([
        [slot(STORE, lane, 0, 0x10 + lane, value)
         for lane, value in enumerate([0, NEGATIVE_ZERO, FIVE, FIVE, 0])],
        [slot(ADD, 0, 1, 0x10, ONE)] + [slot(ADD, lane, 1, 0x10, TWO_TO_MINUS_24)
                                         for lane in (1, 2, 3)],
        [slot(ADD, 0, 2, 0x11, NEGATIVE_ZERO), slot(ADD, 1, 2, 0x11, NEGATIVE_ZERO)],
        [slot(ADD, 0, 3, 0x12, ONE), slot(LOAD, 1, 3, 0x12), slot(ADD, 2, 3, 0x12, TWO),
         slot(LOAD, 3, 3, 0x12)],
        [slot(ADD, 0, 4, 0x13, ONE), slot(STORE, 1, 4, 0x13, TEN), slot(ADD, 2, 4, 0x13, TWO)],
        [slot(ADD, 0, 5, 0x14, ONE), slot(ADD, 5, 5, 0x14, ONE)],
    ])
    assert [model.read_word(word) for word in range(0x10, 0x15)] == [
        0x3F800001, 0, EIGHT, THIRTEEN, TWO]
    assert returns[3] == [0, FIVE, 0, EIGHT, 0, 0, 0, 0]
    assert returns[:3] + returns[4:] == [None] * 5


def test_signed_zero_example():
    beats = [[slot(STORE, 0, 0, 9, NEGATIVE_ZERO)],
             [slot(ADD, 0, 1, 9, NEGATIVE_ZERO), slot(ADD, 1, 1, 9, NEGATIVE_ZERO)]]
    assert run(beats, "base")[0].read_word(9) == 0
    assert run(beats, "signed_zero")[0].read_word(9) == NEGATIVE_ZERO


def test_store_after_highest_leaf_overwrites_group():
    model, _ = run([[slot(STORE, 0, 0, 4, FIVE)],
                    [slot(ADD, 0, 1, 4, ONE), slot(ADD, 2, 1, 4, TWO),
                     slot(STORE, 3, 1, 4, TEN)]])
    assert model.read_word(4) == TEN


def test_full_warp_adds_to_one_word():
    beats = [[slot(ADD, 8 * beat + index, 0, 3, ONE) for index in range(8)]
             for beat in range(4)]
    model, _ = run(beats)
    assert model.read_word(3) == 0x42000000


def test_quads_to_different_words():
    # lanes 0 and 2 add to word 1, lanes 1 and 3 to word 2
    model, _ = run([[slot(ADD, 0, 0, 1, ONE), slot(ADD, 1, 0, 2, TWO),
                     slot(ADD, 2, 0, 1, ONE), slot(ADD, 3, 0, 2, TWO)]])
    assert (model.read_word(1), model.read_word(2)) == (TWO, 0x40800000)


def test_order_within_and_across_beats():
    model, returns = run([
        [slot(LOAD, 0, 0, 5), slot(STORE, 1, 0, 5, ONE), slot(LOAD, 2, 0, 5),
         slot(STORE, 3, 0, 5, TWO), slot(LOAD, 4, 0, 5)],
        [slot(STORE, 0, 1, 5, TEN)],
        [slot(LOAD, 7, 2, 5)],
    ])
    assert returns[0] == [0, 0, ONE, 0, TWO, 0, 0, 0]
    assert returns[1] is None
    assert returns[2] == [TEN, 0, 0, 0, 0, 0, 0, 0]


def test_address_map_and_low_bits():
    model = AtuModel()
    model.apply_beat([Request(True, STORE, 0x1237, 0xDEADBEEF, 0, 0)])
    assert model.read_word(0x48D) == 0xDEADBEEF
    assert model.read_address(0x1234) == 0xDEADBEEF
    assert model.apply_beat([None, Request(True, LOAD, 0x1235, 0, 1, 1)]) == [
        0, 0xDEADBEEF, 0, 0, 0, 0, 0, 0]


def test_stored_patterns_are_returned_raw():
    model, returns = run([[slot(STORE, 0, 0, 1, 0x00000001), slot(STORE, 1, 0, 2, 0x7FA00001)],
                          [slot(LOAD, 0, 1, 1), slot(LOAD, 1, 1, 2)],
                          [slot(ADD, 0, 2, 1, NEGATIVE_ZERO)]])
    assert returns[1][:2] == [0x00000001, 0x7FA00001]
    assert model.read_word(1) == 0


def test_flags_counts_and_ring_registers():
    model = AtuModel()
    assert model.apply_beat([Request(False, LOAD, 0, 0, 0, 0)]) is None
    assert model.beat_count == 0
    returns = model.apply_beat([slot(LOAD, 0, 0, 1), slot(6, 1, 0, 2, 7), slot(ADD, 2, 0, 3, ONE),
                                slot(STORE, 3, 0, 4, ONE)])
    assert returns == [0] * 8
    assert model.read_word(2) == 0
    model.apply_beat([slot(STORE, 0, 1, 8, ONE), slot(STORE, 1, 2, 9, ONE)])
    assert (model.illegal_op, model.age_mismatch) == (True, True)
    assert model.ring_register(0) == 0x41545530
    assert model.ring_register(1) == 0b1110
    assert [model.ring_register(register) for register in (2, 3, 4, 5, 6, 15)] == [
        0, 1, 3, 1, 0, 0]
    model.clear_errors(0b0100)
    assert model.ring_register(1) == 0b1010
    model.core_reset()
    assert model.ring_register(3) == 0
    assert model.ring_register(1) == 0b1010


def test_contract_breaches():
    with pytest.raises(ContractError):
        AtuModel().apply_beat([slot(LOAD, 3, 0, 1), slot(LOAD, 2, 0, 2)])
    model = AtuModel()
    model.apply_beat([slot(LOAD, 0, 0, 1), slot(LOAD, 1, 0, 2)])
    with pytest.raises(ContractError):
        model.apply_beat([slot(LOAD, 3, 0, 1)])
    model = AtuModel()
    model.apply_beat([slot(LOAD, 4, 0, 1)])
    with pytest.raises(ContractError):
        model.apply_beat([slot(LOAD, 5, 0, 1)])
    model = AtuModel()
    model.apply_beat([slot(LOAD, 4, 0, 1)])
    with pytest.raises(ContractError):
        model.apply_beat([slot(LOAD, 0, 2, 1)])
    model.core_reset()
    model.apply_beat([slot(LOAD, 0, 40, 1)])
    model.apply_beat([slot(LOAD, 8, 40, 1)])
    model.apply_beat([slot(LOAD, 0, 41, 1)])
    relaxed = AtuModel(check_contract=False)
    relaxed.apply_beat([slot(LOAD, 0, 0, 1)])
    relaxed.apply_beat([slot(LOAD, 0, 9, 1)])


def test_values_after_core_reset():
    model = AtuModel(keep_history=True)
    model.apply_beat([slot(STORE, 0, 0, 6, ONE)])
    model.apply_beat([slot(ADD, 0, 1, 6, ONE)])
    model.apply_beat([slot(ADD, 0, 2, 6, ONE), slot(STORE, 1, 2, 7, TEN)])
    assert model.values_since(6, 1) == [ONE, TWO, 0x40400000]
    assert model.values_since(6, 3) == [0x40400000]
    assert model.values_since(7, 0) == [0, TEN]
    assert model.values_since(8, 0) == [0]


# Independent run of a beat list, slot by slot

def reference_run(beats, revision):
    memory = {}
    returns = []

    def add(a, b):
        return int(numpy_add(numpy.array([a], dtype=numpy.uint32),
                             numpy.array([b], dtype=numpy.uint32))[0])

    def pair(left, right):
        if revision == "base":
            return add(0 if left is None else left, 0 if right is None else right)
        if left is None or right is None:
            return right if left is None else left
        return add(left, right)

    for beat in beats:
        result = [0] * 8
        loads = False
        for index, request in enumerate(beat):
            word = request.addr >> 2
            if request.op == LOAD:
                result[index] = memory.get(word, 0)
                loads = True
            elif request.op == STORE:
                memory[word] = request.data
            elif request.op == ADD:
                partners = [other for other in beat if other.op == ADD
                            and other.addr >> 2 == word and other.lane >> 2 == request.lane >> 2]
                if request.lane != max(other.lane for other in partners):
                    continue
                leaves = [None] * 4
                for other in partners:
                    leaves[other.lane & 3] = other.data
                total = pair(pair(leaves[0], leaves[1]), pair(leaves[2], leaves[3]))
                memory[word] = add(memory.get(word, 0), total)
        returns.append(result if loads else None)
    return memory, returns


@pytest.mark.parametrize("revision", ["base", "signed_zero"])
def test_random_beats_match_slot_by_slot_run(revision):
    generator = random.Random(5 if revision == "base" else 6)
    values = [0, NEGATIVE_ZERO, ONE, 0xBF800000, TWO_TO_MINUS_24, 0x80000003, 0x7F7FFFFF,
              0x4B800000, 0xCB800001]
    beats = []
    for age in range(400):
        lanes = sorted(generator.sample(range(32), generator.randint(1, 8)))
        beats.append([Request(True, generator.choice([LOAD, STORE, ADD, ADD, ADD]),
                              generator.randrange(4) << 2, generator.choice(values), lane,
                              age & 0x3F) for lane in lanes])
    model = AtuModel(revision, check_contract=False)
    returns = [model.apply_beat(beat) for beat in beats]
    memory, expected = reference_run(beats, revision)
    assert returns == expected
    assert [model.read_word(word) for word in range(4)] == [memory.get(word, 0)
                                                            for word in range(4)]


# Command line

@pytest.mark.parametrize("revision", ["base", "signed_zero"])
def test_command_line_case(revision, tmp_path):
    script = ROOT / "model" / "atu_model.py"
    case = CASES / "model_examples.txt"
    image = tmp_path / "image.hex"
    returns = tmp_path / "returns.hex"
    beats = tmp_path / "beats.hex"
    output = subprocess.run(
        [sys.executable, str(script), str(case), "--revision", revision, "--credit-eco",
         "--image", str(image), "--returns", str(returns), "--beats", str(beats)],
        check=True, capture_output=True, text=True).stdout
    assert output == (CASES / f"model_examples.{revision}.out").read_text()

    words = read_image(image)
    assert words[0x10] == 0x3F800001 and words[0x18] == 0x12345678
    lines = returns.read_text().split()
    assert len(lines) == 2 and all(len(line) == 64 for line in lines)
    assert int(lines[1], 16) >> 192 & 0xFFFFFFFF == 0x12345678
    packed = beats.read_text().split()
    assert len(packed) == 7 and all(len(line) == 128 for line in packed)
    last_slot = int(packed[6], 16) >> 448
    assert last_slot == (1 << 62 | 5 << 59 | 7 << 54 | 6 << 48 | 0x64 << 32 | 0xFFFFFFFF)


def test_command_line_initial_image(tmp_path):
    script = ROOT / "model" / "atu_model.py"
    initial = tmp_path / "initial.hex"
    initial.write_text("".join(f"{word:08x}\n" for word in range(16384)))
    case = tmp_path / "case.txt"
    case.write_text("beat\n0 load 0 0 0x0100 0\n1 add 1 0 0x0104 3f800000\n")
    output = subprocess.run([sys.executable, str(script), str(case), "--initial", str(initial)],
                            check=True, capture_output=True, text=True).stdout.splitlines()
    assert output[0] == "ret 0 00000040 00000000 00000000 00000000 00000000 00000000 00000000 00000000"
    assert output[1] == "word 0041 3f800000"
