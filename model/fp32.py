# FP32 arithmetic of the block

import struct

NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
ONE = 0x3F800000
NEG_ZERO = 0x80000000


# bit pattern helpers

def sign_of(bits):
    return (bits >> 31) & 1


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def fraction_of(bits):
    return bits & 0x7FFFFF


def is_nan(bits):
    return exponent_of(bits) == 0xFF and fraction_of(bits) != 0


def is_inf(bits):
    return exponent_of(bits) == 0xFF and fraction_of(bits) == 0


def negate(bits):
    return bits ^ 0x80000000


def flush_input(bits):
    # keep the sign of a subnormal input
    if exponent_of(bits) == 0:
        return bits & 0x80000000
    return bits


def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def decode(bits):
    """Return (sign, significand, exponent) of a finite flushed input, value = significand * 2**exponent."""
    exponent = exponent_of(bits)
    if exponent == 0:
        return sign_of(bits), 0, 0
    return sign_of(bits), fraction_of(bits) | 0x800000, exponent - 150


# rounding of an exact nonzero value

def round_pack(sign, significand, exponent):
    length = significand.bit_length()
    if length > 24:
        shift = length - 24
        kept = significand >> shift
        rest = significand - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        significand = kept
        exponent += shift
    else:
        significand <<= 24 - length
        exponent -= 24 - length

    biased = exponent + 150
    if biased >= 255:
        return (sign << 31) | POS_INF
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


# fused multiply-add

def fma(a, b, c):
    a = flush_input(a)
    b = flush_input(b)
    c = flush_input(c)
    product_sign = sign_of(a) ^ sign_of(b)

    # special operands
    if is_nan(a) or is_nan(b) or is_nan(c):
        return NAN
    a_zero = (a & 0x7FFFFFFF) == 0
    b_zero = (b & 0x7FFFFFFF) == 0
    product_inf = is_inf(a) or is_inf(b)
    if product_inf and (a_zero or b_zero):
        return NAN
    if product_inf and is_inf(c) and product_sign != sign_of(c):
        return NAN
    if product_inf:
        return (product_sign << 31) | POS_INF
    if is_inf(c):
        return c

    # exact sum on a common exponent
    _, a_significand, a_exponent = decode(a)
    _, b_significand, b_exponent = decode(b)
    c_sign, c_significand, c_exponent = decode(c)
    product = a_significand * b_significand
    product_exponent = a_exponent + b_exponent
    if product == 0:
        product_exponent = c_exponent
    if c_significand == 0:
        c_exponent = product_exponent
    base = min(product_exponent, c_exponent)
    total = (-product if product_sign else product) << (product_exponent - base)
    total += (-c_significand if c_sign else c_significand) << (c_exponent - base)

    if total == 0:
        if product_sign and c_sign and product == 0 and c_significand == 0:
            return NEG_ZERO
        return 0
    if total < 0:
        return round_pack(1, -total, base)
    return round_pack(0, total, base)


# reciprocal seed

def seed_entry(index):
    divisor = 513 + 2 * index
    quotient = (2 * 262144 + divisor) // (2 * divisor)
    return quotient - 256


SEED_TABLE = [seed_entry(index) for index in range(256)]


def seed(q):
    exponent = 253 - exponent_of(q)
    if exponent <= 0:
        return 0
    return (exponent << 23) | (SEED_TABLE[fraction_of(q) >> 15] << 15)


# pixel centre

def pixel_centre(coordinate):
    """FP32 pattern of coordinate + 0.5 for a 15-bit unsigned coordinate."""
    return round_pack(0, 2 * coordinate + 1, -1)
