#!/usr/bin/env python3
# Booth product arrays of the engine

import random
import sys
from dataclasses import dataclass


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


def booth_rows(array, multiplicands, multipliers, extras=()):
    """Return the rows that enter the tree, with bits below keep_from dropped."""
    rows = []
    negatives = []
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
        previous = 0
        for digit in range(array.digits):
            bits = (window >> (2 * digit)) & 7
            one = (bits ^ (bits >> 1)) & 1
            two = ((bits >> 2) ^ (bits >> 1)) & 1 & (one ^ 1)
            negative = (bits >> 2) ^ ((array.negate >> product) & 1)
            selected = (single if one else 0) | (double if two else 0)
            flip = ((negative ^ 1) << (array.row_bits - 1)) | (((1 << (array.row_bits - 1)) - 1) if negative else 0)
            placed = ((selected ^ flip) << (2 * digit)) & array.mask
            if digit:
                placed |= previous << (2 * digit - 2)
            rows.append(placed)
            previous = negative
        negatives.append(previous)
    rows.append((array.constant() + (sum(negatives) << (2 * array.digits - 2))) & array.mask)
    for index in range(array.extra_rows):
        value = extras[index] & ((1 << array.extra_bits) - 1)
        if array.extra_signed and value >> (array.extra_bits - 1):
            value -= 1 << array.extra_bits
        rows.append((value << array.extra_shift) & array.mask)
    return [row & array.keep_mask for row in rows]


def array_sum(array, multiplicands, multipliers, extras=()):
    return sum(booth_rows(array, multiplicands, multipliers, extras)) & array.mask


def exact_sum(array, multiplicands, multipliers, extras=()):
    """The value that the exact array forms, modulo 2^width."""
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
    return total & array.mask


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
    print("qrd_array: PASS, %d arrays, %d operand sets each" % (len(arrays), count))
    return 0


if __name__ == "__main__":
    sys.exit(self_test())
