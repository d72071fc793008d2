"""Directed FP32 add pairs for rounding carries and the alignment shift.

The adders align the smaller operand by the exponent difference, clamped to 31
places once any of bits 7 to 5 of the difference is set (a difference of 32 or
more). Everything shifted below the round bit is folded into sticky. The pairs
here reach the clamp from both sides, every sticky position at every shift, and
rounding that carries into the exponent up to the largest finite value and to
infinity. Both the unit testbench and the top-level cases use them.
"""

MAX_NORMAL = 0x7F7FFFFF
MANTISSA = 0x7FFFFF
CLAMP = 32


def pack(sign, exponent, mantissa):
    return (sign << 31) | (exponent << 23) | (mantissa & MANTISSA)


def both_orders(pairs):
    ordered = []
    for a, b in pairs:
        ordered += [(a, b), (b, a)]
    return ordered


def rounding_carry_pairs(full=True):
    """Mantissa all ones, rounded up into the next exponent, and the largest
    finite value reached by rounding or overflowing into infinity."""
    pairs = []
    exponents = (1, 2, 24, 25, 26, 100, 127, 128, 200, 253, 254) if full else (1, 25, 127, 254)
    for exponent in exponents:
        for sign in (0, 1):
            a = pack(sign, exponent, MANTISSA)
            for distance, mantissa in ((0, MANTISSA), (1, MANTISSA), (1, 0), (23, 0),
                                       (24, 0), (24, 1), (24, MANTISSA), (25, MANTISSA),
                                       (25, 0)):
                if exponent - distance >= 1:
                    pairs.append((a, pack(sign, exponent - distance, mantissa)))
                    # Opposite sign: the borrow stays in the exponent
                    pairs.append((a, pack(sign ^ 1, exponent - distance, mantissa)))

    for sign in (0, 1):
        pairs += [
            (pack(sign, 254, 0x7FFFFE), pack(sign, 230, 1)),        # rounds up to the largest
            (pack(sign, 254, 0x7FFFFE), pack(sign, 230, 0)),        # tie, stays even
            (pack(sign, 254, MANTISSA), pack(sign, 230, 0)),        # tie, odd, to infinity
            (pack(sign, 254, MANTISSA), pack(sign, 229, MANTISSA)), # below half, stays largest
            (pack(sign, 254, MANTISSA), pack(sign, 231, 0)),        # one ulp, exactly 2^128
            (pack(sign, 254, 0), pack(sign, 254, 0)),               # carry out of exponent 254
            (pack(sign, 254, MANTISSA), pack(sign, 254, MANTISSA)),
            (pack(sign, 254, 0x400000), pack(sign, 253, 0x7FFFFF)),
            (pack(sign, 253, MANTISSA), pack(sign, 253, MANTISSA)),  # largest finite, exactly
            (pack(sign, 254, MANTISSA), pack(sign ^ 1, 230, 0)),    # stays below infinity
        ]
    return pairs


def clamp_pairs(full=True):
    """Exponent differences around the clamp and at each clamped bit."""
    if full:
        distances = list(range(24, 36)) + [47, 63, 64, 65, 95, 96, 127, 128, 129, 160, 200, 253]
        larger_mantissas = (0, 1, MANTISSA)
        smaller_mantissas = (0, 0x400000, MANTISSA)
    else:
        distances = [30, 31, 32, 33, 63, 64, 65, 128, 129, 253]
        larger_mantissas = (0, MANTISSA)
        smaller_mantissas = (0, MANTISSA)
    pairs = []
    for distance in distances:
        larger_exponent = min(254, distance + 1 + 100)
        smaller_exponent = larger_exponent - distance
        for larger_mantissa in larger_mantissas:
            for smaller_mantissa in smaller_mantissas:
                for opposite in (0, 1):
                    pairs.append((pack(0, larger_exponent, larger_mantissa),
                                  pack(opposite, smaller_exponent, smaller_mantissa)))
    return pairs


def sticky_pairs(full=True):
    """The smaller operand holds the guard bit of the larger one's ulp and one
    bit shifted below the round bit, so the sticky alone decides between a tie
    and a round up (or, subtracting, between a tie and a round down). Ties with
    no sticky and lone sticky bits come along. With full set every sticky
    position is taken, else the highest and the lowest one."""
    pairs = []
    for distance in range(1, CLAMP + 2):
        guard = 1 << (distance - 1) if distance <= 23 else 0
        lost = range(0, min(distance - 2, 23))
        if not full:
            lost = sorted({position for position in (0, distance - 3) if 0 <= position <= 22})
        patterns = [guard] + [guard | (1 << position) for position in lost]
        if full:
            patterns += [1 << position for position in lost]
        if 2 <= distance <= 24:
            patterns.append(guard | (1 << (distance - 2)))
        for larger_mantissa in ((0, 1) if full else (0,)):
            for opposite in (0, 1):
                for pattern in patterns:
                    exponent = 120
                    pairs.append((pack(0, exponent, larger_mantissa),
                                  pack(opposite, exponent - distance, pattern)))
    return pairs


def reach_pairs(full=True):
    """Every pair in both orders, or with full clear a smaller set in which the
    order alternates."""
    pairs = rounding_carry_pairs(full) + clamp_pairs(full) + sticky_pairs(full)
    unique = list(dict.fromkeys(pairs))
    if full:
        return both_orders(unique)
    return [(a, b) if index % 2 == 0 else (b, a) for index, (a, b) in enumerate(unique)]
