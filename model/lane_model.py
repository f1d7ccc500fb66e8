"""Bit-exact model of the Julgoldite-SFU lane arithmetic."""

import os

import numpy as np

EXP2 = 0
LOG2 = 1
RECIPROCAL = 2
RSQRT = 3
FUNCTION_NAMES = ("exp2", "log2", "reciprocal", "rsqrt")

# Fixed-point formats
SUM_FRACTION_BITS = 35
SUM_BITS = 44
SLOPE_BITS = 28
SLOPE_SHIFT = 14
BASE_BITS = 36
OFFSET_BITS = 8
OFFSET_SHIFT = 14

# Result codes of the special-value path
SPECIAL_NONE = 0
SPECIAL_NAN = 1
SPECIAL_PLUS_INFINITY = 2
SPECIAL_MINUS_INFINITY = 3
SPECIAL_PLUS_ZERO = 4
SPECIAL_MINUS_ZERO = 5
SPECIAL_ONE = 6
SPECIAL_WORDS = np.array(
    [0, 0x7FC00000, 0x7F800000, 0xFF800000, 0x00000000, 0x80000000, 0x3F800000, 0],
    dtype=np.int64)

TABLE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tables")


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def load_tables(directory=TABLE_DIR):
    main = np.array(read_hex(os.path.join(directory, "main.hex")), dtype=np.uint64)
    offset = np.array(read_hex(os.path.join(directory, "offset.hex")), dtype=np.uint64)
    if main.size != 256 or offset.size != 256:
        raise ValueError("table files must hold 256 words each")
    return main, offset


def signed(value, bits):
    value = value & ((1 << bits) - 1)
    return value - ((value >> (bits - 1)) << bits)


def split_main(main):
    main = main.astype(np.uint64)
    base = (main >> np.uint64(SLOPE_BITS)).astype(np.int64)
    slope = signed((main & np.uint64((1 << SLOPE_BITS) - 1)).astype(np.int64), SLOPE_BITS)
    return base, slope


def unpack(operand):
    operand = np.asarray(operand, dtype=np.int64) & 0xFFFFFFFF
    sign = (operand >> 31) & 1
    exponent = (operand >> 23) & 0xFF
    mantissa = operand & 0x7FFFFF
    return sign, exponent, mantissa


def special_code(function, sign, exponent, mantissa):
    """Stage 1 classification: the result code that overrides the datapath."""
    zero = exponent == 0
    infinite = (exponent == 255) & (mantissa == 0)
    nan = (exponent == 255) & (mantissa != 0)
    negative = sign == 1
    code = np.full(sign.shape, SPECIAL_NONE, dtype=np.int64)

    # exp2
    is_function = function == EXP2
    large = (exponent >= 134) & ~nan
    code = np.where(is_function & large & ~negative, SPECIAL_PLUS_INFINITY, code)
    code = np.where(is_function & large & negative, SPECIAL_PLUS_ZERO, code)
    code = np.where(is_function & zero, SPECIAL_ONE, code)

    # log2
    is_function = function == LOG2
    code = np.where(is_function & negative & ~zero, SPECIAL_NAN, code)
    code = np.where(is_function & zero, SPECIAL_MINUS_INFINITY, code)
    code = np.where(is_function & infinite & ~negative, SPECIAL_PLUS_INFINITY, code)

    # reciprocal
    is_function = function == RECIPROCAL
    code = np.where(is_function & zero, np.where(negative, SPECIAL_MINUS_INFINITY, SPECIAL_PLUS_INFINITY), code)
    code = np.where(is_function & infinite, np.where(negative, SPECIAL_MINUS_ZERO, SPECIAL_PLUS_ZERO), code)

    # reciprocal square root
    is_function = function == RSQRT
    code = np.where(is_function & negative & ~zero, SPECIAL_NAN, code)
    code = np.where(is_function & zero, np.where(negative, SPECIAL_MINUS_INFINITY, SPECIAL_PLUS_INFINITY), code)
    code = np.where(is_function & infinite & ~negative, SPECIAL_PLUS_ZERO, code)

    return np.where(nan, SPECIAL_NAN, code)


def reduce_argument(function, sign, exponent, mantissa):
    """Stages 1 and 2: fraction, table indices, multiplier operand and exponent field."""
    significand = mantissa | (1 << 23)

    # exp2 fixed point with 23 fraction bits, truncated towards zero
    left = np.clip(exponent - 127, 0, 6)
    right = np.clip(127 - exponent, 0, 31)
    magnitude = np.where(exponent >= 127, significand << left, significand >> right)
    magnitude = np.where((function == EXP2) & (exponent < 134), magnitude, 0)
    fixed = np.where(sign == 1, -magnitude, magnitude) & ((1 << 31) - 1)
    integer = signed(fixed >> 23, 8)

    fraction = np.where(function == EXP2, fixed & 0x7FFFFF, mantissa)
    rsqrt = function == RSQRT
    segment = np.where(rsqrt, ((exponent & 1) << 5) | (fraction >> 18), fraction >> 17)
    quarter = np.where(rsqrt, (fraction >> 16) & 3, (fraction >> 15) & 3)
    multiplier = np.where(rsqrt, fraction & 0x3FFFF, fraction & 0x1FFFF)

    # exponent field, 10-bit two's complement
    field = np.select(
        [function == EXP2, function == LOG2, function == RECIPROCAL],
        [integer + 127, exponent - 127, 254 - exponent],
        191 - ((exponent + 1) >> 1))
    return segment, quarter, multiplier, field


def evaluate_sum(function, segment, quarter, multiplier, field, main, offset):
    """Stages 3 to 6: table read, slope multiply and the sum."""
    address = (function << 6) | segment
    base, slope = split_main(main[address])
    word = offset[(segment << 2) | quarter].astype(np.int64)
    offset_value = signed((word >> (8 * function)) & 0xFF, OFFSET_BITS)

    # log2 puts its exponent above the 35 fraction bits of the base
    high = np.where(function == LOG2, field & 0x1FF, base >> SUM_FRACTION_BITS)
    addend = (high << SUM_FRACTION_BITS) | (base & ((1 << SUM_FRACTION_BITS) - 1))
    addend = signed(addend, SUM_BITS)

    product = (slope * multiplier) >> SLOPE_SHIFT
    total = addend + product + (offset_value << OFFSET_SHIFT)
    return signed(total, SUM_BITS)


def leading_one(value):
    # frexp is exact here because every magnitude is below 2**43
    _, power = np.frexp(value.astype(np.float64))
    return np.where(value == 0, -1, power - 1).astype(np.int64)


def normalize(function, sign, total, field):
    """Stage 7: magnitude, leading-one position and shift."""
    negative = total < 0
    magnitude = np.where(negative, ~total, total) & ((1 << (SUM_BITS - 1)) - 1)
    position = leading_one(magnitude)
    zero = position < 0
    shift = np.where(zero, 0, SUM_BITS - 2 - position)
    normalized = magnitude << shift
    significand = normalized >> 19
    guard = (normalized >> 18) & 1
    sticky = (normalized & ((1 << 18) - 1)) != 0

    base_exponent = np.where(function == LOG2, 127, field)
    result_exponent = base_exponent + position - SUM_FRACTION_BITS
    result_sign = np.select([function == LOG2, function == RECIPROCAL], [negative, sign == 1], False)
    return significand, guard, sticky, result_exponent, result_sign.astype(np.int64), zero


def round_pack(significand, guard, sticky, result_exponent, result_sign, zero, code):
    """Stage 8: round to nearest even, range check, special values and packing."""
    increment = guard & (sticky | (significand & 1))
    rounded = significand + increment
    carry = rounded >> 24
    exponent = result_exponent + carry
    fraction = np.where(carry == 1, 0, rounded & 0x7FFFFF)
    word = (result_sign << 31) | ((exponent & 0xFF) << 23) | fraction
    word = np.where(exponent >= 255, (result_sign << 31) | 0x7F800000, word)
    word = np.where(exponent <= 0, result_sign << 31, word)
    word = np.where(zero, 0, word)
    return np.where(code != SPECIAL_NONE, SPECIAL_WORDS[code], word)


def lane(function, operand, tables, enable=None):
    """Result word of the lane for arrays of function codes and FP32 operand words."""
    main, offset = tables
    operand = np.atleast_1d(np.asarray(operand, dtype=np.int64))
    function = np.broadcast_to(np.asarray(function, dtype=np.int64), operand.shape)
    sign, exponent, mantissa = unpack(operand)
    code = special_code(function, sign, exponent, mantissa)
    segment, quarter, multiplier, field = reduce_argument(function, sign, exponent, mantissa)
    total = evaluate_sum(function, segment, quarter, multiplier, field, main, offset)
    result = round_pack(*normalize(function, sign, total, field), code)
    if enable is not None:
        result = np.where(np.asarray(enable, dtype=bool), result, 0)
    return result & 0xFFFFFFFF
