# FP32 arithmetic tests

import random
from fractions import Fraction

import pytest

import fp32

POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
MINUS_ONE = 0xBF800000
TWO = 0x40000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
LARGEST = 0x7F7FFFFF
SMALLEST = 0x00800000


# directed corners: (a, b, c, expected)

FLUSH_CASES = [
    (0x3F7FFFFF, SMALLEST, POS_ZERO, POS_ZERO),     # 2^-126 - 2^-150 flushes, no subnormal
    (0xBF7FFFFF, SMALLEST, POS_ZERO, NEG_ZERO),     # flushed zero keeps the sign of the sum
    (0x3F7FFFFF, 0x80800000, POS_ZERO, NEG_ZERO),
    (SMALLEST, MINUS_ONE, POS_ZERO, 0x80800000),
    (0x3F000000, SMALLEST, POS_ZERO, POS_ZERO),     # 2^-127
    (0x3F000000, 0x01000000, POS_ZERO, SMALLEST),   # exactly 2^-126
    (ONE, 0x00800001, 0x80800000, POS_ZERO),        # 2^-149 flushes
    (MINUS_ONE, 0x00800001, SMALLEST, NEG_ZERO),
    (0x00000001, ONE, NEG_ZERO, POS_ZERO),          # subnormal input is +0
    (0x80000001, ONE, NEG_ZERO, NEG_ZERO),          # subnormal input is -0
    (ONE, ONE, 0x007FFFFF, ONE),
    (0x3F7FFFFE, 0x00800001, POS_ZERO, SMALLEST),   # 2^-126 - 2^-172 rounds up to 2^-126
    (0x3F7FF4B0, 0x008005A8, POS_ZERO, SMALLEST),   # m = 1448, still rounds up
    (0x3F7FF4AE, 0x008005A9, POS_ZERO, POS_ZERO),   # m = 1449, rounds below 2^-126: flushed
]

NAN_CASES = [
    (0x7FC00000, ONE, ONE),
    (ONE, 0xFFFFFFFF, ONE),
    (ONE, ONE, 0x7F800001),
    (0xFFC00000, POS_INF, NEG_INF),
    (POS_INF, POS_ZERO, ONE),                       # inf x 0
    (NEG_ZERO, NEG_INF, ONE),
    (POS_INF, 0x00000001, ONE),                     # inf x flushed subnormal
    (POS_INF, MINUS_ONE, POS_INF),                  # inf - inf
    (ONE, POS_INF, NEG_INF),
]

SPECIAL_CASES = [
    (ONE, POS_INF, ONE, POS_INF),
    (MINUS_ONE, POS_INF, POS_INF, None),
    (POS_INF, MINUS_ONE, NEG_INF, NEG_INF),
    (ONE, ONE, NEG_INF, NEG_INF),
    (LARGEST, TWO, POS_INF, POS_INF),
    (LARGEST, TWO, NEG_INF, NEG_INF),               # an overflowing product is not an infinite operand
]

ZERO_CASES = [
    (ONE, ONE, MINUS_ONE, POS_ZERO),                # exact cancellation
    (MINUS_ONE, ONE, ONE, POS_ZERO),
    (0x40400000, MINUS_ONE, 0x40400000, POS_ZERO),
    (NEG_ZERO, ONE, NEG_ZERO, NEG_ZERO),            # -0 + -0
    (POS_ZERO, MINUS_ONE, NEG_ZERO, NEG_ZERO),
    (NEG_ZERO, MINUS_ONE, NEG_ZERO, POS_ZERO),
    (NEG_ZERO, ONE, POS_ZERO, POS_ZERO),
    (POS_ZERO, ONE, POS_ZERO, POS_ZERO),
    (NEG_ZERO, ONE, ONE, ONE),
]

OVERFLOW_CASES = [
    (LARGEST, TWO, POS_ZERO, POS_INF),
    (LARGEST, 0xC0000000, POS_ZERO, NEG_INF),
    (LARGEST, ONE, 0x73000000, POS_INF),            # + half an ulp, odd: rounds up to 2^128
    (LARGEST, ONE, 0x72FFFFFF, LARGEST),            # just under half an ulp
    (0xFF7FFFFF, ONE, 0xF3000000, NEG_INF),
    (0x7F000000, 0x3FFFFFFF, POS_ZERO, 0x7F7FFFFF),
    (LARGEST, TWO, 0xFF7FFFFF, LARGEST),            # the exact product may exceed the range
    (0x7F000000, 0x40400000, 0xFF7FFFFF, 0x7F000001),
    (0x7F000000, 0x40800000, 0xFF7FFFFF, POS_INF),
]

TIE_CASES = [
    (0x3F800001, ONE, 0x33800000, 0x3F800002),      # odd: tie rounds up
    (ONE, ONE, 0x33800000, ONE),                    # even: tie stays
    (0x3F800003, ONE, 0x33800000, 0x3F800004),
    (0x3F800002, ONE, 0x33800000, 0x3F800002),
    (0x3F800001, ONE, 0xB3800000, ONE),             # negative half ulp, to even
    (0x4B000001, 0x3FC00000, POS_ZERO, 0x4B400002), # (2^23 + 1) x 1.5 is a tie
]


@pytest.mark.parametrize("a, b, c, expected", FLUSH_CASES)
def test_flush(a, b, c, expected):
    assert fp32.fma(a, b, c) == expected


@pytest.mark.parametrize("a, b, c", NAN_CASES)
def test_nan_pattern(a, b, c):
    assert fp32.fma(a, b, c) == 0x7FC00000


@pytest.mark.parametrize("a, b, c, expected", SPECIAL_CASES)
def test_infinities(a, b, c, expected):
    result = fp32.fma(a, b, c)
    if expected is None:
        assert result == 0x7FC00000
    else:
        assert result == expected


@pytest.mark.parametrize("a, b, c, expected", ZERO_CASES)
def test_zero_sign(a, b, c, expected):
    assert fp32.fma(a, b, c) == expected


@pytest.mark.parametrize("a, b, c, expected", OVERFLOW_CASES)
def test_overflow(a, b, c, expected):
    assert fp32.fma(a, b, c) == expected


@pytest.mark.parametrize("a, b, c, expected", TIE_CASES)
def test_ties_to_even(a, b, c, expected):
    assert fp32.fma(a, b, c) == expected


# reciprocal seed

def test_seed_table_endpoints():
    assert fp32.SEED_TABLE[0] == 255
    assert fp32.SEED_TABLE[255] == 0
    assert all(0 <= entry <= 255 for entry in fp32.SEED_TABLE)


@pytest.mark.parametrize("q, expected", [
    (ONE, 0x3F7F8000),
    (0x3FFFFFFF, 0x3F000000),
    (0x7E7FFFFF, 0x00800000),                       # largest q below 2^126
    (0x7E800000, POS_ZERO),                         # 2^126
    (LARGEST, POS_ZERO),
    (POS_INF, POS_ZERO),
    (0x7FC00000, POS_ZERO),
])
def test_seed(q, expected):
    assert fp32.seed(q) == expected


@pytest.mark.parametrize("coordinate, expected", [(0, 0.5), (1, 1.5), (16383, 16383.5), (16384, 16384.5)])
def test_pixel_centre(coordinate, expected):
    assert fp32.pixel_centre(coordinate) == fp32.to_bits(expected)


# random cross-check against exact rationals

def exact_value(bits):
    _, significand, exponent = fp32.decode(bits)
    value = Fraction(significand) * Fraction(2) ** exponent
    return -value if fp32.sign_of(bits) else value


def reference_round(value):
    """Nearest FP32 pattern of a nonzero rational in the normal range, ties to even."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    significand = round(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def random_operand(rng, low, high):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def test_random_against_fractions():
    rng = random.Random(2024)
    checked = 0
    for _ in range(20000):
        a = random_operand(rng, 70, 184)
        b = random_operand(rng, 70, 184)
        c = random_operand(rng, 40, 214)
        if rng.random() < 0.3:
            c = fp32.negate(fp32.fma(a, b, 0)) + rng.randint(-2, 2)
        exact = exact_value(a) * exact_value(b) + exact_value(c)
        if exact == 0 or not Fraction(2) ** -126 <= abs(exact) < Fraction(2) ** 127:
            continue
        assert fp32.fma(a, b, c) == reference_round(exact), "%08x %08x %08x" % (a, b, c)
        checked += 1
    assert checked > 15000
