#!/usr/bin/env python3
# Booth product arrays of the engine

import random
import sys
from dataclasses import dataclass, replace
from fractions import Fraction
from itertools import product as combinations


@dataclass(frozen=True)
class Array:
    """One qrd_engine_product instance, with the parameters of its RTL."""
    multiplicand_bits: int
    multiplier_bits: int
    width: int
    products: int = 1
    negate: int = 0
    extra_rows: int = 0
    extra_bits: int = 1
    extra_shift: int = 0
    extra_signed: bool = False
    offset: int = 0
    keep_from: int = 0
    correction: int = 0

    @property
    def digits(self):
        return (self.multiplier_bits + 1) // 2

    @property
    def row_bits(self):
        return self.multiplicand_bits + 1

    @property
    def mask(self):
        return (1 << self.width) - 1

    @property
    def keep_mask(self):
        return self.mask & ~((1 << self.keep_from) - 1)

    def constant(self):
        total = self.offset
        for _ in range(self.products):
            for digit in range(self.digits):
                total -= 1 << (2 * digit + self.row_bits - 1)
        return ((total & self.keep_mask) + (self.correction & self.keep_mask)) & self.mask


def booth_digits(array, multiplicands, multipliers):
    """Each digit's row, not yet shifted to its place, and its sign, product by product."""
    row_mask = (1 << array.row_bits) - 1
    for product in range(array.products):
        multiplicand = multiplicands[product] & ((1 << array.multiplicand_bits) - 1)
        multiplier = multipliers[product] & ((1 << array.multiplier_bits) - 1)
        top = multiplier >> (array.multiplier_bits - 1)
        window = multiplier
        for position in range(array.multiplier_bits, 2 * array.digits):
            window |= top << position
        window <<= 1
        sign = multiplicand >> (array.multiplicand_bits - 1)
        single = multiplicand | (sign << array.multiplicand_bits)
        double = (multiplicand << 1) & row_mask
        for digit in range(array.digits):
            bits = (window >> (2 * digit)) & 7
            one = (bits ^ (bits >> 1)) & 1
            two = ((bits >> 2) ^ (bits >> 1)) & 1 & (one ^ 1)
            negative = (bits >> 2) ^ ((array.negate >> product) & 1)
            selected = (single if one else 0) | (double if two else 0)
            flip = ((negative ^ 1) << (array.row_bits - 1)) | (((1 << (array.row_bits - 1)) - 1) if negative else 0)
            yield digit, selected ^ flip, negative


def booth_rows(array, multiplicands, multipliers, extras=()):
    """Return the rows that enter the tree, with bits below keep_from dropped."""
    rows = []
    last = 0
    previous = 0
    for digit, row, negative in booth_digits(array, multiplicands, multipliers):
        placed = (row << (2 * digit)) & array.mask
        if digit:
            placed |= previous << (2 * digit - 2)
        rows.append(placed)
        previous = negative
        if digit == array.digits - 1:
            last += negative
    rows.append((array.constant() + (last << (2 * array.digits - 2))) & array.mask)
    for index in range(array.extra_rows):
        value = extras[index] & ((1 << array.extra_bits) - 1)
        if array.extra_signed and value >> (array.extra_bits - 1):
            value -= 1 << array.extra_bits
        rows.append((value << array.extra_shift) & array.mask)
    return [row & array.keep_mask for row in rows]


def dropped_sum(array, multiplicands, multipliers):
    """Value of the bits that a truncated array drops, for these operands."""
    limit = array.keep_from
    if array.extra_rows and array.extra_shift < limit:
        raise ValueError("extra rows below the kept columns are not modelled")
    low_mask = (1 << limit) - 1
    total = low_constant(array)
    for digit, row, negative in booth_digits(array, multiplicands, multipliers):
        if 2 * digit < limit:
            total += ((row << (2 * digit)) & low_mask) + (negative << (2 * digit))
    return total


def truncated_value(array, multiplicands, multipliers, extras=()):
    """What the array adds up to, as a signed integer: the exact value less the dropped bits, plus the correction."""
    value = exact_value(array, multiplicands, multipliers, extras)
    if not array.keep_from:
        return value
    return value - dropped_sum(array, multiplicands, multipliers) + array.correction


def truncated_sum(array, multiplicands, multipliers, extras=()):
    """The array's sum modulo 2^width, as its adder gives it."""
    return truncated_value(array, multiplicands, multipliers, extras) & array.mask


def array_sum(array, multiplicands, multipliers, extras=()):
    return sum(booth_rows(array, multiplicands, multipliers, extras)) & array.mask


def exact_sum(array, multiplicands, multipliers, extras=()):
    """The value that the exact array forms, modulo 2^width."""
    return exact_value(array, multiplicands, multipliers, extras) & array.mask


def exact_value(array, multiplicands, multipliers, extras=()):
    """The products, extra rows and offset of an array, as a signed integer."""
    total = array.offset
    for product in range(array.products):
        a = signed(multiplicands[product], array.multiplicand_bits)
        b = signed(multipliers[product], array.multiplier_bits)
        total += -a * b if (array.negate >> product) & 1 else a * b
    for index in range(array.extra_rows):
        value = extras[index] & ((1 << array.extra_bits) - 1)
        if array.extra_signed:
            value = signed(value, array.extra_bits)
        total += value << array.extra_shift
    return total


def operand_bit(bits, used, index):
    """Source of bit index of an operand: ("free", n) for a data bit, or ("zero",)."""
    if index < 0:
        return ("zero",)
    index = min(index, bits - 1)
    if index >= used:
        return ("zero",)
    return ("free", index)


def digit_cases(array, used, digit):
    """Each Booth digit encoding with its probability, for uniform data bits."""
    window = [operand_bit(array.multiplier_bits, used[1], 2 * digit + offset - 1) for offset in range(3)]
    free = sorted({bit for bit in window if bit[0] == "free"})
    for values in combinations((0, 1), repeat=len(free)):
        chosen = dict(zip(free, values))
        low, middle, high = (chosen.get(bit, 0) for bit in window)
        one = middle ^ low
        two = (high ^ middle) & (one ^ 1)
        yield Fraction(1, 1 << len(free)), one, two, high


def low_constant(array):
    """The constant row's part below column keep_from, without the last digits' +1."""
    exact = replace(array, keep_from=0, correction=0)
    return exact.constant() % (1 << array.keep_from)


def mean_dropped(array, used):
    """Exact mean of the bits below column keep_from, for uniform data bits.

    used gives how many low bits of the multiplicand and of the multiplier
    carry data. The bits above them are zero, as where the engine pads an
    operand.
    """
    if array.extra_rows and array.extra_shift < array.keep_from:
        raise ValueError("extra rows below the kept columns are not modelled")
    total = Fraction(low_constant(array))
    for product in range(array.products):
        flip_sign = (array.negate >> product) & 1
        for digit in range(array.digits):
            for weight, one, two, high in digit_cases(array, used, digit):
                negative = high ^ flip_sign
                for index in range(array.row_bits):
                    column = 2 * digit + index
                    if column >= array.keep_from:
                        break
                    flip = (negative ^ 1) if index == array.row_bits - 1 else negative
                    if one:
                        source = operand_bit(array.multiplicand_bits, used[0], index)
                    elif two:
                        source = operand_bit(array.multiplicand_bits, used[0], index - 1)
                    else:
                        source = ("zero",)
                    probability = Fraction(1, 2) if source[0] == "free" else Fraction(flip)
                    total += weight * probability * (1 << column)
                if 2 * digit < array.keep_from:
                    total += weight * negative * (1 << (2 * digit))
    return total


def column_counts(array):
    """Partial-product bits in each column below keep_from that can be 1."""
    counts = [0] * array.keep_from
    for _ in range(array.products):
        for digit in range(array.digits):
            for index in range(array.row_bits):
                if 2 * digit + index < array.keep_from:
                    counts[2 * digit + index] += 1
            if 2 * digit < array.keep_from:
                counts[2 * digit] += 1
    return counts


def correction_for(array, used):
    """The mean of the dropped bits, rounded to column keep_from."""
    mean = mean_dropped(array, used)
    unit = 1 << array.keep_from
    return int((mean + Fraction(unit, 2)) // unit) * unit


def error_bound(array):
    """Largest |correction - dropped|, counting every bit below keep_from that can be 1."""
    base = low_constant(array)
    full = sum(count << column for column, count in enumerate(column_counts(array)))
    return max(array.correction - base, base + full - array.correction)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def self_test(count=20000):
    print("qrd_array: exact arrays against integer products")
    generator = random.Random(1)
    arrays = [
        Array(16, 16, 34, products=2, negate=1, extra_rows=1, extra_bits=16, extra_shift=13,
              extra_signed=True, offset=0x0fff),
        Array(20, 16, 36, products=2, negate=2, extra_rows=1, extra_bits=36),
        Array(29, 25, 57, extra_rows=2, extra_bits=34, extra_shift=23, offset=(1 << 23) | (1 << 22)),
        Array(21, 17, 38, negate=1, extra_rows=1, extra_bits=10, extra_shift=26, offset=1 << 16),
    ]
    for array in arrays:
        for _ in range(count):
            a = [generator.getrandbits(array.multiplicand_bits) for _ in range(array.products)]
            b = [generator.getrandbits(array.multiplier_bits) for _ in range(array.products)]
            e = [generator.getrandbits(array.extra_bits) for _ in range(array.extra_rows)]
            if array_sum(array, a, b, e) != exact_sum(array, a, b, e):
                print("qrd_array: FAIL %s a=%s b=%s extra=%s" % (array, a, b, e))
                return 1
    print("qrd_array: truncated arrays, row by row against the fast form")
    for array in arrays:
        for column in (6, 9, 13, 19):
            if array.extra_rows and array.extra_shift < column:
                continue
            truncated = replace(array, keep_from=column, correction=5 << column)
            for _ in range(count // 10):
                a = [generator.getrandbits(array.multiplicand_bits) for _ in range(array.products)]
                b = [generator.getrandbits(array.multiplier_bits) for _ in range(array.products)]
                e = [generator.getrandbits(array.extra_bits) for _ in range(array.extra_rows)]
                if array_sum(truncated, a, b, e) != truncated_sum(truncated, a, b, e):
                    print("qrd_array: FAIL %s a=%s b=%s extra=%s" % (truncated, a, b, e))
                    return 1
    print("qrd_array: PASS, %d arrays, %d operand sets each" % (len(arrays), count))
    return 0


if __name__ == "__main__":
    sys.exit(self_test())
