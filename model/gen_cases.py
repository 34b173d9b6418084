#!/usr/bin/env python3
# Testbench vector generator

import argparse
import filecmp
import os
import random
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vdiv_model
from vdiv_model import DIVIDE, SQRT, FORMATS, BINARY64
from operands import OperandSource

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
FULL_MASK = (1 << 64) - 1
LINE_DIGITS = 1048


class Operation:
    def __init__(self, op, fmt, rm, mask, a, b):
        self.op = op
        self.fmt = fmt
        self.rm = rm
        self.mask = mask
        self.a = a
        self.b = b

    def line(self):
        result0, flags0 = vdiv_model.vector(self.op, self.fmt, self.rm, 0, self.mask, self.a, self.b)
        result1, flags1 = vdiv_model.vector(self.op, self.fmt, self.rm, 1, self.mask, self.a, self.b)
        value = 1 << 12 | self.op << 8 | self.fmt << 4 | self.rm
        value = value << 64 | self.mask
        value = value << 1024 | self.a
        value = value << 1024 | self.b
        value = value << 1024 | result0
        value = value << 8 | flags0
        value = value << 1024 | result1
        value = value << 8 | flags1
        text = "%0*x" % (LINE_DIGITS, value)
        assert len(text) == LINE_DIGITS
        return text


def join_lanes(width, values):
    vector = 0
    for index, value in enumerate(values):
        vector |= value << (width * index)
    return vector


def chunks(items, size, filler):
    """Split into whole vectors, padding the last one from the front of the list."""
    for start in range(0, len(items), size):
        part = list(items[start:start + size])
        part += [filler[index % len(filler)] for index in range(size - len(part))]
        yield part


def operations_from_pairs(op, fmt, rm, pairs, masks):
    form = vdiv_model.layout(fmt)
    operations = []
    for index, part in enumerate(chunks(pairs, form.lanes, pairs)):
        a = join_lanes(form.width, [pair[0] for pair in part])
        b = join_lanes(form.width, [pair[1] for pair in part])
        operations.append(Operation(op, fmt, rm, masks[index % len(masks)], a, b))
    return operations


def negate(form, pair, which):
    a, b = pair
    if which & 1:
        a ^= form.sign_bit
    if which & 2:
        b ^= form.sign_bit
    return a, b


def random_mask(rng):
    pick = rng.randrange(4)
    if pick == 0:
        return rng.getrandbits(64)
    if pick == 1:
        return rng.getrandbits(64) & rng.getrandbits(64)
    if pick == 2:
        return rng.getrandbits(64) | rng.getrandbits(64)
    return 1 << rng.randrange(64)


# specials.hex

def division_boundaries(form, source):
    f = form.fraction_bits
    one = form.bias
    all_ones = (1 << f) - 1
    bits = source.bits
    max_finite = form.max_finite
    min_normal = bits(0, 1, 0)
    min_subnormal = 1
    max_subnormal = all_ones
    half = bits(0, one - 1, 0)
    two = bits(0, one + 1, 0)
    three = bits(0, one + 1, 1 << (f - 1))
    four = bits(0, one + 2, 0)
    pairs = [
        # Overflow
        (max_finite, half),
        (max_finite, min_normal),
        (max_finite, bits(0, one - 1, all_ones)),
        (bits(0, form.exponent_ones - 1, 0), half),
        (max_finite, bits(0, one, 1)),
        # Tiny results and underflow
        (min_normal, two),
        (min_normal, three),
        (min_subnormal, two),
        (min_subnormal, three),
        (3, four),
        (3, two),
        (5, two),
        (max_subnormal, two),
        (bits(0, 1, 1), two),
        (min_subnormal, max_finite),
        (min_normal, max_finite),
        (bits(0, one, 0), max_finite),
        (min_subnormal, bits(0, one + 1, all_ones)),
        (bits(0, 1, all_ones), bits(0, one, all_ones)),
        # Exact results
        (bits(0, one + 2, 1 << (f - 1)), three),
        (bits(0, one, 0), four),
        (max_finite, bits(0, one, 0)),
        (max_subnormal, bits(0, one, 0)),
        (min_normal, bits(0, one - 1, 0)),
        (bits(0, one, all_ones), bits(0, one, all_ones)),
    ]
    for target in source.boundary_targets():
        pairs.append(source.boundary_pair(target))
        pairs.append(source.boundary_pair(target))
    pairs += [source.hard_divide_pair() for _ in range(6)]
    return pairs


def sqrt_boundaries(form, source):
    f = form.fraction_bits
    one = form.bias
    all_ones = (1 << f) - 1
    bits = source.bits
    values = [
        form.max_finite,
        1,
        2,
        3,
        all_ones,
        bits(0, 1, 0),
        bits(0, 1, all_ones),
        bits(0, one, 0),
        bits(0, one, 1),
        bits(0, one - 1, all_ones),
        bits(0, one + 1, 0),
        bits(0, one + 2, 0),
        bits(0, one + 3, 1 << (f - 3)),
        bits(0, one + 1, all_ones),
        bits(0, one + 3, all_ones),
        bits(0, form.exponent_ones - 1, 0),
    ]
    values += [source.hard_sqrt_operand() for _ in range(8)]
    values += [source.lane_stress(SQRT, which)[0] for which in range(4)]
    return values


def build_specials(rng):
    operations = []
    for fmt in (0, 1, 2):
        form = FORMATS[fmt]
        source = OperandSource(rng, form)
        named = source.specials()
        landmarks = source.landmarks()
        masks = [FULL_MASK, FULL_MASK, 0x5555555555555555, 0xaaaaaaaaaaaaaaaa, FULL_MASK]

        # Operand classes, cycling the rounding mode
        pairs = [(a, b) for a in named for b in named + landmarks]
        pairs += [(a, b) for a in landmarks for b in named]
        pairs += [(a, b) for a in landmarks[::3] for b in (0, form.sign_bit)]
        for index, operation in enumerate(operations_from_pairs(DIVIDE, fmt, 0, pairs, [FULL_MASK])):
            operation.rm = index % 5
            operations.append(operation)
        roots = [(a, source.nan(True)) for a in named + landmarks]
        for index, operation in enumerate(operations_from_pairs(SQRT, fmt, 0, roots, [FULL_MASK])):
            operation.rm = index % 5
            operations.append(operation)

        # Range boundaries, ties and exact results in every mode and sign
        boundaries = division_boundaries(form, source)
        pairs = [negate(form, pair, which) for pair in boundaries for which in (0, 1, 2, 3)]
        radicands = sqrt_boundaries(form, source)
        roots = [(a, rng.getrandbits(form.width)) for a in radicands]
        roots += [(a | form.sign_bit, 0) for a in radicands[:8]]
        for rm in range(5):
            # Rotate the masks so every element is active in most modes
            rotated = masks[rm:] + masks[:rm]
            operations += operations_from_pairs(DIVIDE, fmt, rm, pairs, rotated)
            operations += operations_from_pairs(SQRT, fmt, rm, roots, rotated)

    # Reserved format and rounding modes
    source = OperandSource(rng, BINARY64)
    for op in (DIVIDE, SQRT):
        for rm in (0, 3, 5, 7):
            a = join_lanes(64, [source.operand() for _ in range(16)])
            b = join_lanes(64, [source.operand() for _ in range(16)])
            mask = FULL_MASK if rm in (0, 5) else random_mask(rng)
            operations.append(Operation(op, 3, rm, mask, a, b))
    for fmt in (0, 1, 2):
        form = FORMATS[fmt]
        source = OperandSource(rng, form)
        for op in (DIVIDE, SQRT):
            for rm in (5, 6, 7):
                a = join_lanes(form.width, [source.operand() for _ in range(form.lanes)])
                b = join_lanes(form.width, [source.operand() for _ in range(form.lanes)])
                mask = FULL_MASK if rm == 5 else random_mask(rng)
                operations.append(Operation(op, fmt, rm, mask, a, b))
    return operations


# rand_b64.hex, rand_b32.hex, rand_b16.hex

def random_operation(rng, source, op, fmt, rm, mask):
    form = FORMATS[fmt]
    per_slot = 64 // form.width
    pairs = []
    for slot in range(16):
        if per_slot > 1 and rng.randrange(2) == 0:
            # Lanes of one slot with remainders at opposite extremes
            first = rng.randrange(4)
            pairs += [source.lane_stress(op, first + index) for index in range(per_slot)]
        else:
            pairs += [source.pair(op) for _ in range(per_slot)]
    a = join_lanes(form.width, [pair[0] for pair in pairs])
    b = join_lanes(form.width, [pair[1] for pair in pairs])
    return Operation(op, fmt, rm, mask, a, b)


def build_random(fmt, rng):
    source = OperandSource(rng, FORMATS[fmt])
    combinations = [(op, rm) for op in (DIVIDE, SQRT) for rm in range(5)] * 24
    rng.shuffle(combinations)
    operations = []
    for index, (op, rm) in enumerate(combinations):
        mask = FULL_MASK if index % 2 == 0 else random_mask(rng)
        operations.append(random_operation(rng, source, op, fmt, rm, mask))
    return operations


# sqrt16_all.hex

def build_sqrt16_all(rng):
    values = list(range(0x0001, 0x7c00))
    operations = []
    for rm in (vdiv_model.RNE, vdiv_model.RUP):
        for index, part in enumerate(chunks(values, 64, values)):
            # Rotate each exponent's operations by five more elements, so that a mantissa meets other lanes and tiles
            turn = (index // 16 * 5 + (2 if rm == vdiv_model.RUP else 0)) % 64
            part = part[64 - turn:] + part[:64 - turn]
            a = join_lanes(16, part)
            b = rng.getrandbits(1024)
            operations.append(Operation(SQRT, 0, rm, FULL_MASK, a, b))
    return operations


# mixed.hex

def slot_pairs(rng, source, op, per_slot, kind):
    pairs = []
    for _ in range(per_slot):
        if kind == "special" or (kind == "mixed" and rng.getrandbits(1)):
            special = rng.choice(source.specials())
            if op == SQRT:
                pairs.append((special, source.uniform()))
            elif rng.getrandbits(1):
                pairs.append((special, source.operand()))
            else:
                pairs.append((source.finite_operand(), special))
        else:
            a, b = source.normal(), source.normal()
            if op == SQRT:
                a &= ~source.form.sign_bit
            pairs.append((a, b))
    return pairs


def build_mixed(rng):
    operations = []
    for index in range(200):
        fmt = index % 3
        op = (index // 3) % 2
        rm = rng.randrange(5)
        if index % 17 == 16:
            fmt = 3
            rm = rng.randrange(8)
        elif index % 23 == 22:
            rm = rng.randrange(5, 8)
        form = vdiv_model.layout(fmt)
        source = OperandSource(rng, form)
        per_slot = 64 // form.width

        # Fill each slot with special, normal or mixed elements
        pairs = []
        for slot in range(16):
            kind = rng.choice(["special", "normal", "mixed"])
            pairs += slot_pairs(rng, source, op, per_slot, kind)
        a = join_lanes(form.width, [pair[0] for pair in pairs])
        b = join_lanes(form.width, [pair[1] for pair in pairs])

        pick = index % 5
        if pick == 0:
            mask = 0
        elif pick == 1:
            mask = FULL_MASK
        elif pick == 2:
            # Leave only the special elements of each slot active
            mask = 0
            for lane, (a_bits, b_bits) in enumerate(pairs):
                if vdiv_model.is_special(op, fmt, rm, a_bits, b_bits):
                    mask |= 1 << lane
        else:
            mask = random_mask(rng)
        operations.append(Operation(op, fmt, rm, mask, a, b))
    return operations


# nan_stream.hex

def distinct_nan(rng, source, signaling):
    """A NaN whose quieted copy differs from the default NaN."""
    while True:
        bits = source.nan(signaling)
        if bits | source.form.quiet_bit != source.form.default_nan:
            return bits


def build_nan_stream(rng):
    form = FORMATS[0]
    source = OperandSource(rng, form)
    operations = []
    for index in range(60):
        op = index % 2
        pairs = []
        for lane in range(64):
            first = distinct_nan(rng, source, rng.getrandbits(1))
            second = distinct_nan(rng, source, rng.getrandbits(1))
            if op == SQRT:
                pairs.append((first, second))
            elif lane % 3 == 0:
                pairs.append((first, second))
            elif lane % 3 == 1:
                pairs.append((first, source.operand()))
            else:
                pairs.append((source.finite_operand(), second))
        a = join_lanes(16, [pair[0] for pair in pairs])
        b = join_lanes(16, [pair[1] for pair in pairs])
        mask = FULL_MASK if index % 4 else random_mask(rng)
        operations.append(Operation(op, 0, rng.randrange(5), mask, a, b))
    return operations


# workload.hex

def build_workload(rng):
    operations = []
    for fmt in (2, 1, 0):
        form = FORMATS[fmt]
        source = OperandSource(rng, form)
        for _ in range(100):
            op = rng.getrandbits(1)
            pairs = []
            for _ in range(form.lanes):
                if rng.randrange(10) == 0:
                    pairs.append(source.pair(op))
                else:
                    a = source.workload_operand()
                    if op == SQRT:
                        a &= ~form.sign_bit
                    pairs.append((a, source.workload_operand()))
            a = join_lanes(form.width, [pair[0] for pair in pairs])
            b = join_lanes(form.width, [pair[1] for pair in pairs])
            operations.append(Operation(op, fmt, rng.randrange(5), FULL_MASK, a, b))
    return operations


# positions.hex

def quiet_divide_pair(rng, source, special=False):
    """Operands whose quotient raises no flag: exact, or special without NV or DZ."""
    form = source.form
    pick = rng.randrange(5, 8) if special else rng.randrange(8)
    if pick == 5:
        return source.nan(False), source.finite_operand()
    if pick == 6:
        return source.bits(source.sign(), form.exponent_ones, 0), source.finite_operand()
    if pick == 7:
        if rng.getrandbits(1):
            return source.bits(source.sign(), 0, 0), source.normal()
        return source.normal(), source.bits(source.sign(), form.exponent_ones, 0)

    # Exact quotient of a mid-range dividend over a power of two
    spread = form.bias // 2
    a = source.bits(source.sign(), form.bias + rng.randint(-spread, spread), source.fraction())
    b = source.bits(source.sign(), form.bias + rng.randint(-2, 2), 0)
    return a, b


def quiet_root_operand(rng, source):
    """A radicand whose root raises no flag: an exact square, a zero, +infinity or a quiet NaN."""
    form = source.form
    pick = rng.randrange(8)
    if pick == 5:
        return source.bits(source.sign(), 0, 0)
    if pick == 6:
        return form.infinity
    if pick == 7:
        return source.nan(False)

    # Square of root/8 times an even power of two
    root = rng.randrange(8, 16)
    square = root * root
    carry = square >> 7
    fraction = (square << (form.fraction_bits - 6 - carry)) - (1 << form.fraction_bits)
    spread = form.bias // 4
    return source.bits(0, form.bias + carry + 2 * rng.randint(-spread, spread), fraction)


def divide_by_zero_pair(rng, source):
    pick = rng.randrange(3)
    if pick == 0:
        a = source.normal()
    elif pick == 1:
        a = source.subnormal()
    else:
        a = source.bits(source.sign(), 0, 0) | source.form.max_finite
    return a, source.bits(source.sign(), 0, 0)


def tie_below_normal_pair(rng, source):
    """The largest significand at 2**emin over 2, a tie just under the smallest normal."""
    form = source.form
    exponent = rng.randint(1, form.bias - 1)
    a = source.bits(source.sign(), exponent, form.fraction_mask)
    b = source.bits(source.sign(), exponent + form.bias, 0)
    return a, b


def under_normal_pair(rng, source):
    """A quotient less than half a subnormal ulp under the smallest normal."""
    form = source.form
    fraction = rng.randrange(form.fraction_mask)
    exponent = rng.randint(1, form.bias + 1)
    a = source.bits(source.sign(), exponent, fraction)
    b = source.bits(source.sign(), exponent + form.bias - 1, fraction + 1)
    return a, b


def root_carry_operand(rng, source):
    """An all-ones significand with an odd exponent, whose root lies just under a power of two."""
    form = source.form
    return source.bits(0, 2 * rng.randint(1, form.bias), form.fraction_mask)


def carries(op, fmt, rm, pair):
    """True when rounding takes an all-ones significand up into the next binade."""
    form = FORMATS[fmt]
    truncated = vdiv_model.element(op, fmt, vdiv_model.RTZ, 0, pair[0], pair[1])[0]
    rounded = vdiv_model.element(op, fmt, rm, 0, pair[0], pair[1])[0]
    return truncated & form.fraction_mask == form.fraction_mask and rounded == truncated + 1


def position_operation(rng, source, op, fmt, rm, index, target, slot_special=False):
    """One target element among elements that raise no flag."""
    form = FORMATS[fmt]
    per_slot = 64 // form.width
    pairs = []
    for lane in range(form.lanes):
        if lane == index:
            pairs.append(target)
        elif op == SQRT:
            pairs.append((quiet_root_operand(rng, source), source.uniform()))
        else:
            same_slot = lane // per_slot == index // per_slot
            pairs.append(quiet_divide_pair(rng, source, slot_special and same_slot))
    a = join_lanes(form.width, [pair[0] for pair in pairs])
    b = join_lanes(form.width, [pair[1] for pair in pairs])
    return Operation(op, fmt, rm, FULL_MASK, a, b)


def checked(operation, index, flags, carry=None):
    """Stop unless the target raises exactly these flags, carries as stated, and no other active element flags."""
    form = FORMATS[operation.fmt]
    for dnan in (0, 1):
        args = (operation.op, operation.fmt, operation.rm, dnan)
        others = vdiv_model.vector(*args, operation.mask & ~(1 << index), operation.a, operation.b)[1]
        own = vdiv_model.vector(*args, 1 << index, operation.a, operation.b)[1]
        if others or own != flags:
            raise RuntimeError("positions: element %d of a %s operation raises %#x and the others %#x, not %#x"
                               % (index, form.name, own, others, flags))
    target = (vdiv_model.lane(form, operation.a, index), vdiv_model.lane(form, operation.b, index))
    if carry is not None and carries(operation.op, operation.fmt, operation.rm, target) != carry:
        raise RuntimeError("positions: element %d of a %s operation %s into the next binade"
                           % (index, form.name, "does not carry" if carry else "carries"))
    return operation


def build_positions(rng):
    operations = []
    root_modes = [vdiv_model.RNE, vdiv_model.RTZ, vdiv_model.RDN, vdiv_model.RMM]
    for fmt in (2, 1, 0):
        form = FORMATS[fmt]
        source = OperandSource(rng, form)
        per_slot = 64 // form.width
        for index in range(form.lanes):
            # Turn the modes with both the slot and the place in it, so that each place meets each mode
            turn = index // per_slot + index % per_slot

            # Division by zero in this element alone, with its slot all special every other time, then masked off
            target = divide_by_zero_pair(rng, source)
            operation = position_operation(rng, source, DIVIDE, fmt, turn % 5, index, target, turn % 2 == 1)
            operations.append(checked(operation, index, vdiv_model.DZ))
            masked = Operation(DIVIDE, fmt, operation.rm, FULL_MASK & ~(1 << index), operation.a, operation.b)
            operations.append(checked(masked, index, vdiv_model.DZ))

            # Quotients that round up from the largest subnormal into the smallest normal, a tie and a directed case
            tie_mode = vdiv_model.RNE if turn % 2 == 0 else vdiv_model.RMM
            target = tie_below_normal_pair(rng, source)
            operation = position_operation(rng, source, DIVIDE, fmt, tie_mode, index, target)
            operations.append(checked(operation, index, vdiv_model.UF | vdiv_model.NX, True))
            target = under_normal_pair(rng, source)
            directed = vdiv_model.RDN if (target[0] ^ target[1]) & form.sign_bit else vdiv_model.RUP
            operation = position_operation(rng, source, DIVIDE, fmt, directed, index, target)
            operations.append(checked(operation, index, vdiv_model.UF | vdiv_model.NX, True))

            # Square root that rounds up to a power of two in RUP, then the same radicand rounded down
            target = (root_carry_operand(rng, source), source.uniform())
            operation = position_operation(rng, source, SQRT, fmt, vdiv_model.RUP, index, target)
            operations.append(checked(operation, index, vdiv_model.NX, True))
            operation = position_operation(rng, source, SQRT, fmt, root_modes[turn % 4], index, target)
            operations.append(checked(operation, index, vdiv_model.NX, False))
    return operations


FILES = [
    ("specials", 101, build_specials,
     "Zeros, infinities, quiet and signaling NaNs with payloads, negative square-root operands, the largest and "
     "smallest normal and subnormal values, and results that overflow, underflow, round to the smallest subnormal "
     "or to zero, are exact or are ties. Every format, both operations and all five rounding modes, with full, "
     "alternating and random masks, followed by reserved formats and reserved rounding modes."),
    ("rand_b64", 102, lambda rng: build_random(2, rng),
     "Random binary64 operations, both operations in all five modes, half with full masks and half with random ones. "
     "Operands are uniform bit patterns or biased toward mantissas near 1.0, subnormals, exponent extremes and "
     "results near a rounding boundary."),
    ("rand_b32", 103, lambda rng: build_random(1, rng),
     "As rand_b64 in binary32. In about half of the 64-bit slots the two lanes hold operands that drive their "
     "remainders to opposite extremes (an all-ones mantissa over 1.0, 1.0 over 1.99, square roots just below a "
     "power of four), which catches carries leaking between lanes."),
    ("rand_b16", 104, lambda rng: build_random(0, rng),
     "As rand_b32 in binary16, with the four lanes of a slot at opposite extremes."),
    ("sqrt16_all", 105, build_sqrt16_all,
     "The square root of every positive finite binary16 value (0x0001 to 0x7bff), 64 per operation with a full "
     "mask, in RNE and then in RUP. The last operation of each mode is filled from the start of the range, and the "
     "b operand holds random bits, which the square root must ignore. The elements of each operation are rotated "
     "by five places per exponent, and two more in RUP, so that each mantissa meets 28 of the 64 element positions "
     "with either exponent parity, instead of one."),
    ("mixed", 106, build_mixed,
     "Operations that alternate format, operation and rounding mode, including reserved codes. Each 64-bit slot "
     "holds only special elements, only normal ones or a mix, and the masks include all-zero masks and masks that "
     "leave only the special elements active."),
    ("nan_stream", 107, build_nan_stream,
     "Binary16 operations whose operands are quiet and signaling NaNs with distinct payloads, so that the results "
     "for the two default-NaN settings differ in every active element. It is meant for a run that writes the mode "
     "register during the stream."),
    ("workload", 108, build_workload,
     "A sustained workload of 100 binary64 operations, then 100 binary32 and 100 binary16, with mostly normal "
     "operands, both operations, random rounding modes and full masks."),
    ("positions", 109, build_positions,
     "One element that alone raises a flag or carries into the next binade, in every element position of every "
     "format, among elements that are exact or special without a flag. Each position has a finite dividend over "
     "zero as the only DZ element, with the rest of its slot special in every other case, and then the same "
     "operation with that element masked off. Two quotients round up from the largest subnormal into the smallest "
     "normal, a tie in RNE or RMM and a directed case in RUP or RDN. The square root of an all-ones significand "
     "with an odd exponent rounds up to a power of two in RUP, and the same radicand then rounds down in one of "
     "the other modes. A quotient never rounds up to a significand of 2 and a square root never overflows, so "
     "no operands give an overflow at exactly 2."),
]


README_HEAD = """\
.. Generated by model/gen_cases.py, do not edit.

Test vectors
============

The files in this folder are the testbench's vectors. Each line holds one operation with its operands and mask and
the model's result and flags for both settings of the default-NaN select. The testbench reads the files with
``$readmemh``. Every file, this page included, is written by ``model/gen_cases.py`` from ``model/vdiv_model.py``
with fixed seeds and must not be edited by hand.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Operations
     - Contents
"""

README_TAIL = """
Line format
-----------

A line is one hexadecimal number of 4,192 bits (1,048 digits). Results and flags are those of the whole operation,
with masked-off elements at +0 and flags ORed over the active elements. A line whose first digit is not 1 (for
instance an all-zero memory entry) ends the list.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4191:4188
     - Valid marker, always 1
   * - 4187:4184
     - Operation (0 divide, 1 square root)
   * - 4183:4180
     - Format (0 binary16, 1 binary32, 2 binary64, 3 reserved)
   * - 4179:4176
     - Rounding mode (0 RNE, 1 RTZ, 2 RDN, 3 RUP, 4 RMM, 5 to 7 reserved)
   * - 4175:4112
     - Element mask
   * - 4111:3088
     - Operand ``a``
   * - 3087:2064
     - Operand ``b``
   * - 2063:1040
     - Result with the default-NaN select at 0
   * - 1036:1032
     - Flags {NV, DZ, OF, UF, NX} with the select at 0 (bits 1039:1037 are 0)
   * - 1031:8
     - Result with the default-NaN select at 1
   * - 4:0
     - Flags with the select at 1 (bits 7:5 are 0)

Regenerating
------------

After a change to the model or the generator, regenerate the files and commit them with the change::

    python3 model/gen_cases.py

To confirm that the committed files match the generator, regenerate them into a temporary folder and compare them
byte for byte::

    python3 model/gen_cases.py --check

The check names every file that differs, is missing or is extra, and exits non-zero if there is one.
"""


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    rows = []
    for name, seed, build, description in FILES:
        operations = build(random.Random(seed))
        path = os.path.join(folder, name + ".hex")
        with open(path, "w") as handle:
            for operation in operations:
                handle.write(operation.line() + "\n")
        print("wrote %-16s %5d operations" % (name + ".hex", len(operations)))
        sys.stdout.flush()
        rows.append("   * - ``%s.hex``\n     - %d\n     - %s\n" % (name, len(operations), description))
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(README_HEAD + "".join(rows) + README_TAIL)


def check_cases(committed):
    with tempfile.TemporaryDirectory(prefix="vdiv_cases_") as scratch:
        write_cases(scratch)
        expected = sorted(os.listdir(scratch))
        present = sorted(os.listdir(committed)) if os.path.isdir(committed) else []
        failures = 0
        for name in expected:
            path = os.path.join(committed, name)
            if not os.path.exists(path):
                print("MISSING %s" % path)
                failures += 1
            elif not filecmp.cmp(os.path.join(scratch, name), path, shallow=False):
                print("DIFFERS %s" % path)
                failures += 1
            else:
                print("same    %s" % path)
        for name in present:
            if name not in expected:
                print("EXTRA   %s" % os.path.join(committed, name))
                failures += 1
    print("%d files compared, %d problems" % (len(expected), failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's vector files.")
    parser.add_argument("--out", default=CASES, help="folder to write, or to compare with under --check")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    args = parser.parse_args()
    if args.check:
        return check_cases(args.out)
    write_cases(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
