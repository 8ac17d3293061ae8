"""Writes the element-operation vectors, tests/cases/ops_vectors.hex."""

import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rae_model as model

OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "ops_vectors.hex"
SEED = 0x52414501

MASK64 = model.MASK64
FRACTION_MASK = (1 << 52) - 1
MAX_FINITE = 0x7FEFFFFFFFFFFFFF
INFINITY = 0x7FF0000000000000
SIGN = 1 << 63
ROUNDING_CLASSES = ("exact", "down", "up", "tie-down", "tie-up")


def fp(sign, exponent, fraction):
    return (sign << 63) | (exponent << 52) | (fraction & FRACTION_MASK)


class Vectors:
    def __init__(self):
        self.cases = []
        self.classes = Counter()

    def add(self, label, op, memory, payload):
        memory &= MASK64
        payload &= MASK64
        self.cases.append((op, memory, payload, model.apply_op(op, memory, payload)))
        self.classes[label] += 1

    def fadd(self, label, a, b):
        rounding = model.fadd64_detail(a, b)[1]
        if label[len("fadd-"):] in ROUNDING_CLASSES and label != "fadd-" + rounding:
            raise AssertionError(f"{a:016x} + {b:016x} rounds {rounding}, not as {label}")
        self.add(label, model.OP_FADD, a, b)


# integer operations

INTEGER_EDGES = [
    0x0000000000000000, 0x0000000000000001, 0x000000000000007F, 0x0000000000000080,
    0x00000000FFFFFFFF, 0x0000000100000000, 0x7FFFFFFFFFFFFFFF, 0x8000000000000000,
    0x8000000000000001, 0xFFFFFFFFFFFFFFFE, 0xFFFFFFFFFFFFFFFF, 0xAAAAAAAAAAAAAAAA,
]


def integer_cases(vectors, rng):
    for op in range(model.OP_ADD, model.OP_REPLACE + 1):
        for memory in INTEGER_EDGES:
            for payload in INTEGER_EDGES:
                vectors.add("int-edge", op, memory, payload)

    # carry chains
    for bit in range(65):
        vectors.add("int-carry", model.OP_ADD, (1 << bit) - 1, 1)
        vectors.add("int-carry", model.OP_ADD, rng.getrandbits(64), -rng.getrandbits(64))

    # comparators, operands differing in one bit
    for op in (model.OP_SMIN, model.OP_SMAX, model.OP_UMIN, model.OP_UMAX):
        for bit in range(64):
            base = rng.getrandbits(64)
            vectors.add("int-compare", op, base, base ^ (1 << bit))
        for _ in range(8):
            value = rng.getrandbits(64)
            vectors.add("int-compare", op, value, value)

    for op in range(model.OP_ADD, model.OP_REPLACE + 1):
        for _ in range(120):
            vectors.add("int-random", op, rng.getrandbits(64), rng.getrandbits(64))


# binary64 directed corners

def special_cases(vectors, rng):
    nans = [0x7FF8000000000000, 0xFFF8000000000000, 0x7FF0000000000001, 0xFFF0000000000001,
            0x7FF4000000000000, 0x7FFFFFFFFFFFFFFF, 0xFFFFFFFFFFFFFFFF, 0x7FF8DEADBEEF0001,
            0x7FF0000000BAD000]
    others = [0, SIGN, 1, SIGN | 1, 0x3FF0000000000000, 0xBFF0000000000000, MAX_FINITE,
              SIGN | MAX_FINITE, INFINITY, SIGN | INFINITY, 0x0010000000000000,
              0x000FFFFFFFFFFFFF]
    for nan in nans:
        for other in others + nans[:3]:
            vectors.fadd("fadd-nan", nan, other)
            vectors.fadd("fadd-nan", other, nan)

    for infinity in (INFINITY, SIGN | INFINITY):
        for other in others:
            vectors.fadd("fadd-infinity", infinity, other)
            vectors.fadd("fadd-infinity", other, infinity)


def zero_cases(vectors, rng):
    values = [0, 1, 0x000FFFFFFFFFFFFF, 0x0010000000000000, 0x3FF0000000000000, MAX_FINITE]
    for a in (0, SIGN):
        for b in (0, SIGN):
            vectors.fadd("fadd-zero", a, b)
    for value in values:
        for sign in (0, SIGN):
            vectors.fadd("fadd-zero", value | sign, value | (sign ^ SIGN))
            vectors.fadd("fadd-zero", 0 | sign, value)
            vectors.fadd("fadd-zero", value | sign, SIGN)
    for _ in range(30):
        value = rng.getrandbits(63)
        if (value >> 52) == 0x7FF:
            continue
        vectors.fadd("fadd-zero", value, value | SIGN)


def subnormal_cases(vectors, rng):
    min_normal = 0x0010000000000000
    max_subnormal = 0x000FFFFFFFFFFFFF
    directed = [
        (1, 1), (1, SIGN | 1), (max_subnormal, 1), (max_subnormal, max_subnormal),
        (min_normal, SIGN | 1), (min_normal, SIGN | max_subnormal), (SIGN | min_normal, 1),
        (0x0010000000000001, SIGN | min_normal), (0x0020000000000000, SIGN | min_normal),
        (0x0020000000000000, SIGN | 0x001FFFFFFFFFFFFF), (0x0010000000000000, 0x0010000000000000),
    ]
    for a, b in directed:
        vectors.fadd("fadd-subnormal", a, b)
        vectors.fadd("fadd-subnormal", b, a)

    for _ in range(80):
        a = fp(rng.getrandbits(1), 0, rng.getrandbits(52))
        b = fp(rng.getrandbits(1), 0, rng.getrandbits(52))
        vectors.fadd("fadd-subnormal", a, b)
    for _ in range(80):
        a = fp(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(52))
        b = fp(rng.getrandbits(1), rng.randint(0, 2), rng.getrandbits(52))
        vectors.fadd("fadd-subnormal", a, b)
    for _ in range(40):
        a = fp(rng.getrandbits(1), rng.randint(40, 80), rng.getrandbits(52))
        b = fp(rng.getrandbits(1), 0, rng.getrandbits(52))
        vectors.fadd("fadd-subnormal", a, b)


def overflow_cases(vectors, rng):
    half_ulp_at_max = fp(0, 0x7FE - 53, 0)
    below_half = fp(0, 0x7FE - 54, FRACTION_MASK)
    directed = [
        (MAX_FINITE, MAX_FINITE), (MAX_FINITE, half_ulp_at_max), (MAX_FINITE, below_half),
        (MAX_FINITE, fp(0, 0x7FE - 52, 0)), (fp(0, 0x7FE, 0), fp(0, 0x7FE, 0)),
        (MAX_FINITE, SIGN | half_ulp_at_max), (MAX_FINITE, SIGN | MAX_FINITE),
    ]
    for a, b in directed:
        for sign in (0, SIGN):
            vectors.fadd("fadd-overflow", a ^ sign, b ^ sign)
    for _ in range(40):
        sign = rng.getrandbits(1)
        a = fp(sign, rng.randint(0x7F0, 0x7FE), rng.getrandbits(52))
        b = fp(sign, rng.randint(0x7F0, 0x7FE), rng.getrandbits(52))
        vectors.fadd("fadd-overflow", a, b)


def exponent_difference_cases(vectors, rng):
    differences = list(range(0, 81)) + [100, 255, 511, 1000, 1500, 2000, 2045]
    for difference in differences:
        for subtract in (0, 1):
            for _ in range(4):
                exponent = rng.randint(difference + 1, 0x7FE) if difference < 0x7FE else 0x7FE
                sign = rng.getrandbits(1)
                a = fp(sign, exponent, rng.getrandbits(52))
                b = fp(sign ^ subtract, exponent - difference, rng.getrandbits(52))
                if rng.getrandbits(1):
                    a, b = b, a
                vectors.fadd("fadd-exponent-difference", a, b)


def cancellation_cases(vectors, rng):
    for cancelled in range(0, 54):
        for _ in range(3):
            exponent = rng.randint(60, 0x7A0)
            fraction = rng.getrandbits(52)
            low = rng.getrandbits(max(52 - cancelled, 0)) | 1
            other = fraction ^ (low & ((1 << max(52 - cancelled, 0)) - 1))
            sign = rng.getrandbits(1)
            vectors.fadd("fadd-cancellation", fp(sign, exponent, fraction),
                         fp(sign ^ 1, exponent, other))
            vectors.fadd("fadd-cancellation", fp(sign, exponent, fraction),
                         fp(sign ^ 1, exponent - 1, rng.getrandbits(52)))
    # cancellation down into the subnormal range
    for _ in range(40):
        exponent = rng.randint(1, 4)
        vectors.fadd("fadd-cancellation", fp(0, exponent, rng.getrandbits(52)),
                     fp(1, exponent, rng.getrandbits(52)))


def tie_cases(vectors, rng):
    """Search for each rounding class at each exponent difference, add and subtract."""
    wanted = ("tie-down", "tie-up", "down", "up", "exact")
    for difference in range(0, 66):
        for subtract in (0, 1):
            found = {}
            for _ in range(600):
                if len(found) == len(wanted):
                    break
                exponent = rng.randint(max(difference + 2, 100), 1900)
                sign = rng.getrandbits(1)
                a = fp(sign, exponent, rng.getrandbits(52))
                position = rng.choice([difference - 2, difference - 1, difference, difference + 1])
                position = max(position, 0)
                pattern = 1 << position
                pattern += rng.choice([0, 0, 0, 1, -1, 1 << max(position - 30, 0), -pattern])
                keep_high = 52 - min(position + 2, 52)
                high = rng.getrandbits(keep_high) << (52 - keep_high) if keep_high else 0
                fraction = (high | (pattern & ((1 << (position + 1)) - 1))) & FRACTION_MASK
                b = fp(sign ^ subtract, exponent - difference, fraction)
                result, rounding = model.fadd64_detail(a, b)
                if rounding in wanted and rounding not in found:
                    found[rounding] = (a, b)
            for rounding in wanted:
                if rounding in found:
                    vectors.fadd("fadd-" + rounding, *found[rounding])

    # ties that carry into the next binade, and ties against the smallest subnormal
    for exponent in (2, 1023, 2045):
        all_ones = fp(0, exponent, FRACTION_MASK)
        vectors.fadd("fadd-tie-up", all_ones, fp(0, exponent - 53, 0) if exponent > 53 else 1)
    for _ in range(6):
        vectors.fadd("fadd-tie-up", fp(0, 2, rng.getrandbits(52) | 1), 1)
        vectors.fadd("fadd-tie-down", fp(0, 2, rng.getrandbits(52) & ~1), 1)

    # a power of two minus a small value rounds in the binade below
    for exponent in (60, 1023, 2046):
        for sign in (0, 1):
            power = fp(sign, exponent, 0)
            vectors.fadd("fadd-tie-up", power, fp(sign ^ 1, exponent - 54, 0))
            vectors.fadd("fadd-down", power, fp(sign ^ 1, exponent - 54, 1))
            vectors.fadd("fadd-up", power, fp(sign ^ 1, exponent - 55, FRACTION_MASK))
            vectors.fadd("fadd-exact", power, fp(sign ^ 1, exponent - 53, 0))


def random_fp_cases(vectors, rng):
    classes = [
        lambda: 0,
        lambda: rng.randint(1, FRACTION_MASK),
        lambda: fp(0, rng.randint(1, 10), rng.getrandbits(52)),
        lambda: fp(0, rng.randint(11, 990), rng.getrandbits(52)),
        lambda: fp(0, rng.randint(990, 1060), rng.getrandbits(52)),
        lambda: fp(0, rng.randint(1060, 2030), rng.getrandbits(52)),
        lambda: fp(0, rng.randint(2031, 2046), rng.getrandbits(52)),
        lambda: INFINITY,
        lambda: fp(0, 0x7FF, rng.randint(1, FRACTION_MASK)),
    ]
    for first in classes:
        for second in classes:
            for _ in range(10):
                a = first() | (rng.getrandbits(1) << 63)
                b = second() | (rng.getrandbits(1) << 63)
                vectors.fadd("fadd-random-class", a, b)
    for _ in range(500):
        exponent = rng.randint(1000, 1050)
        a = fp(rng.getrandbits(1), exponent, rng.getrandbits(52))
        b = fp(rng.getrandbits(1), exponent + rng.randint(-60, 60), rng.getrandbits(52))
        vectors.fadd("fadd-random-near", a, b)
    for _ in range(300):
        vectors.fadd("fadd-random-bits", rng.getrandbits(64), rng.getrandbits(64))


def generate():
    rng = random.Random(SEED)
    vectors = Vectors()
    integer_cases(vectors, rng)
    special_cases(vectors, rng)
    zero_cases(vectors, rng)
    subnormal_cases(vectors, rng)
    overflow_cases(vectors, rng)
    exponent_difference_cases(vectors, rng)
    cancellation_cases(vectors, rng)
    tie_cases(vectors, rng)
    random_fp_cases(vectors, rng)
    return vectors


def main():
    vectors = generate()
    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
    with open(OUTPUT, "w") as out:
        out.write("// generated by model/gen_vectors.py\n")
        for op, memory, payload, result in vectors.cases:
            out.write(f"{op:x} {memory:016x} {payload:016x} {result:016x}\n")
    for label, count in sorted(vectors.classes.items()):
        print(f"{label:28s} {count:5d}")
    print(f"{'total':28s} {len(vectors.cases):5d}")


if __name__ == "__main__":
    main()
