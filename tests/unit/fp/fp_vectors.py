#!/usr/bin/env python3
# ============================================================================
# fp_vectors.py : FP32 reference and vectors for the FP unit tests
# ============================================================================
"""Writes hex vector files for the cau_fma, cau_recip and cau_fp_seq benches.

The arithmetic here is written from the specification, section 4, and is
checked against the project's reference model when that model is present.
"""

import argparse
import os
import random
import sys
from fractions import Fraction

CANONICAL_NAN = 0x7FC00000
MINUS_ZERO = 0x80000000
ONE = 0x3F800000
MASK = 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Reference arithmetic
# ----------------------------------------------------------------------------

def fields(word):
    return (word >> 31) & 1, (word >> 23) & 0xFF, word & 0x7FFFFF


def is_nan(word):
    _, exponent, fraction = fields(word)
    return exponent == 0xFF and fraction != 0


def is_inf(word):
    _, exponent, fraction = fields(word)
    return exponent == 0xFF and fraction == 0


def is_zero(word):
    return fields(word)[1] == 0


def exact(word):
    sign, exponent, fraction = fields(word)
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


def round_value(value):
    """Round a non-zero exact value to 24 bits, flush below 2^-126."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    power = 0
    while magnitude >= Fraction(2) ** (power + 1):
        power += 1
    while magnitude < Fraction(2) ** power:
        power -= 1
    scaled = magnitude * Fraction(2) ** (23 - power)
    integer = scaled.numerator // scaled.denominator
    remainder = scaled - integer
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and integer % 2 == 1):
        integer += 1
    if integer == 1 << 24:
        integer >>= 1
        power += 1
    biased = power + 127
    if biased <= 0:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (biased << 23) | (integer & 0x7FFFFF)


def fma(a, b, c):
    a &= MASK
    b &= MASK
    c &= MASK
    sign_a = a >> 31
    sign_b = b >> 31
    sign_c = c >> 31
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN
    product_sign = sign_a ^ sign_b
    if (is_inf(a) and is_zero(b)) or (is_inf(b) and is_zero(a)):
        return CANONICAL_NAN
    if is_inf(a) or is_inf(b):
        if is_inf(c) and sign_c != product_sign:
            return CANONICAL_NAN
        return (product_sign << 31) | 0x7F800000
    if is_inf(c):
        return c
    product = exact(a) * exact(b)
    total = product + exact(c)
    if total == 0:
        if product == 0 and product_sign == 1 and sign_c == 1 and exact(c) == 0:
            return MINUS_ZERO
        return 0
    return round_value(total)


def neg(word):
    return word ^ 0x80000000


def mul(a, b):
    return fma(a, b, MINUS_ZERO)


def recip(x):
    x &= MASK
    if is_nan(x):
        return CANONICAL_NAN
    if is_zero(x):
        return (x & 0x80000000) | 0x7F800000
    if is_inf(x):
        return x & 0x80000000
    return round_value(1 / exact(x))


def candidate_fields(matrix, origin, direction, vertices, demand, fetched):
    """Fields 6 to 15 of Table 4 for one candidate."""
    if not fetched:
        vertices = [[0, 0, 0] for _ in range(3)]
    w = matrix
    o = origin
    d = direction
    v0, v1, v2 = vertices
    big_o = []
    big_d = []
    for row in range(3):
        a_r = fma(w[row][0], o[0], w[row][3])
        b_r = fma(w[row][1], o[1], a_r)
        big_o.append(fma(w[row][2], o[2], b_r))
        e_r = fma(w[row][0], d[0], MINUS_ZERO)
        f_r = fma(w[row][1], d[1], e_r)
        big_d.append(fma(w[row][2], d[2], f_r))
    e1 = [fma(v1[k], ONE, neg(v0[k])) for k in range(3)]
    e2 = [fma(v2[k], ONE, neg(v0[k])) for k in range(3)]
    s = [fma(big_o[k], ONE, neg(v0[k])) for k in range(3)]

    def cross(left, right, index_a, index_b, index_c, index_d):
        first = fma(left[index_a], right[index_b], MINUS_ZERO)
        return fma(left[index_c], right[index_d], neg(first))

    # P = D x E2 and Q = S x E1, each term as the table orders it
    p = [cross(big_d, e2, 2, 1, 1, 2), cross(big_d, e2, 0, 2, 2, 0), cross(big_d, e2, 1, 0, 0, 1)]
    q = [cross(s, e1, 2, 1, 1, 2), cross(s, e1, 0, 2, 2, 0), cross(s, e1, 1, 0, 0, 1)]

    def dot(left, right):
        first = fma(left[0], right[0], MINUS_ZERO)
        second = fma(left[1], right[1], first)
        return fma(left[2], right[2], second)

    det = dot(e1, p)
    unum = dot(s, p)
    vnum = dot(big_d, q)
    r = recip(det)
    u = mul(unum, r)
    v = mul(vnum, r)
    det_zero = 1 if det & 0x7FFFFFFF == 0 else 0
    status = (demand & 0xFFFF) | (int(fetched) << 16) | (det_zero << 17)
    return big_o + big_d + [u, v, det, status]


# ----------------------------------------------------------------------------
# Operand generation
# ----------------------------------------------------------------------------

def make(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


SPECIALS = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
    0x7F800001, 0xFFFFFFFF, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000,
    0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000, 0x3F800001,
    0x3F7FFFFF, 0x00FFFFFF, 0x01000000,
]


def random_word(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice(SPECIALS)
    if choice < 0.25:
        return rng.getrandbits(32)
    exponent = rng.randrange(100, 155)
    fraction = rng.getrandbits(23)
    if rng.random() < 0.1:
        fraction &= ~((1 << rng.randrange(23)) - 1)
    return make(rng.getrandbits(1), exponent, fraction)


def fma_vectors(rng, count):
    vectors = []

    # Directed corner cases
    corner = [
        (ONE, ONE, 0x33800000),            # tie to even stays 1
        (ONE, ONE, 0x34400000),            # tie rounds up
        (0x3F800001, ONE, 0x33800000),     # odd tie rounds up
        (0x3F800001, 0x33800000, ONE),
        (ONE, ONE, 0xB3000000),            # 1 - 2^-25 ties to even
        (0x3F800001, 0x3F800001, 0xBF800002),
        (ONE, ONE, 0xBF800000),            # exact cancellation
        (0xBF800000, ONE, ONE),
        (0x80000000, ONE, 0x80000000),     # -0 + -0
        (0x00000000, 0xBF800000, 0x80000000),
        (0x80000000, ONE, 0x00000000),
        (0x00000001, 0x7F000000, ONE),     # subnormal a
        (0x80400000, ONE, MINUS_ZERO),
        (0x00000000, ONE, 0x807FFFFF),     # subnormal c
        (0x80000000, ONE, 0x807FFFFF),
        (0x00800000, 0x3F000000, MINUS_ZERO),  # 2^-127 flushes
        (0x00800000, 0xBF000000, MINUS_ZERO),
        (0x3F000001, 0x00FFFFFE, MINUS_ZERO),  # rounds up to 2^-126
        (0x00FFFFFF, 0x3F000000, MINUS_ZERO),  # 2^-126 - 2^-150 flushes
        (0x00800001, ONE, 0x80800000),     # tiny difference flushes
        (0x7F7FFFFF, ONE, 0x73000000),     # overflow by rounding
        (0x7F7FFFFF, ONE, 0x72FFFFFF),
        (0xFF000000, 0x40000000, MINUS_ZERO),
        (0x00000000, 0x7F800000, ONE),     # 0 * inf
        (0x7F800000, 0x80000000, ONE),
        (0x7F800000, ONE, 0xFF800000),     # inf - inf
        (0x7F800000, ONE, 0x7F800000),
        (0xFF800000, ONE, ONE),
        (ONE, ONE, 0xFF800000),
        (0xFFFFFFFF, ONE, ONE),
        (ONE, ONE, 0x7F800001),
        (0x7FA00000, 0x7F800000, 0x00000000),
        (0x00400000, 0x7F7FFFFF, MINUS_ZERO),
        (0x7F7FFFFF, 0x7F7FFFFF, 0xFF7FFFFF),  # huge product, huge addend
        (0x1F800000, 0x1F800000, 0x00800000),  # product far below addend
        (0x5F800000, 0x5F800000, 0x00800000),  # addend far below product
        (0x5F800000, 0x5F800000, 0x80800001),
        (0x3F800000, 0x3F800000, 0xA6800001),  # 1 - tiny, sticky borrow
        (0x3F800000, 0x3F800000, 0x26800001),
        (0x3FFFFFFF, 0x3FFFFFFF, 0xC07FFFFE),
    ]
    vectors += corner

    for word in SPECIALS:
        for other in (ONE, 0x40490FDB, 0x00000000, 0x7F800000):
            vectors.append((word, other, ONE))
            vectors.append((other, word, MINUS_ZERO))
            vectors.append((ONE, other, word))

    while len(vectors) < count:
        kind = rng.randrange(10)
        if kind == 0:
            a, b, c = rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)
        elif kind == 1:
            # Near cancellation of product and addend
            a, b = random_word(rng), random_word(rng)
            c = neg(mul(a, b))
            c = (c + rng.randrange(-3, 4)) & MASK
        elif kind == 2:
            # Exact ties from short significands
            a = make(rng.getrandbits(1), rng.randrange(110, 145), rng.getrandbits(12) << 11)
            b = make(rng.getrandbits(1), rng.randrange(110, 145), rng.getrandbits(12) << 11)
            c = rng.choice([0, MINUS_ZERO, make(rng.getrandbits(1), rng.randrange(90, 160), 0)])
        elif kind == 3:
            # Addend at the half unit of a power-of-two product
            exponent = rng.randrange(30, 220)
            a = make(rng.getrandbits(1), exponent, 0)
            b = make(0, rng.randrange(100, 150), rng.getrandbits(23))
            product = mul(a, b)
            product_exponent = fields(product)[1]
            if product_exponent <= 25:
                continue
            c = make(rng.getrandbits(1), product_exponent - 24, rng.choice([0, 0, 1, 0x7FFFFF]))
        elif kind == 4:
            # Results near 2^-126
            a = make(rng.getrandbits(1), rng.randrange(1, 70), rng.getrandbits(23))
            b = make(rng.getrandbits(1), 127 - fields(a)[1] + rng.randrange(-2, 3) + 1,
                     rng.getrandbits(23))
            b = make(fields(b)[0], max(1, min(254, fields(b)[1] - 127 + 1)), fields(b)[2])
            c = rng.choice([MINUS_ZERO, 0, make(rng.getrandbits(1), rng.randrange(1, 3),
                                                   rng.getrandbits(23))])
        elif kind == 5:
            # Results near the overflow threshold
            a = make(rng.getrandbits(1), rng.randrange(190, 255), rng.getrandbits(23))
            b = make(rng.getrandbits(1), max(1, min(254, 254 - fields(a)[1] + 127
                                                    + rng.randrange(-1, 2))), rng.getrandbits(23))
            c = rng.choice([MINUS_ZERO, make(rng.getrandbits(1), 254, rng.getrandbits(23))])
        elif kind == 6:
            # Every alignment distance
            a = make(rng.getrandbits(1), rng.randrange(100, 150), rng.getrandbits(23))
            b = make(rng.getrandbits(1), rng.randrange(100, 150), rng.getrandbits(23))
            distance = rng.randrange(-80, 80)
            exponent = fields(a)[1] + fields(b)[1] - 127 + distance
            if not 1 <= exponent <= 254:
                continue
            c = make(rng.getrandbits(1), exponent, rng.getrandbits(23))
        elif kind == 7:
            # Subnormal, zero and special operands mixed in
            words = [random_word(rng) for _ in range(3)]
            slot = rng.randrange(3)
            words[slot] = rng.choice(SPECIALS + [rng.getrandbits(23) | (rng.getrandbits(1) << 31)])
            a, b, c = words
        else:
            a, b, c = random_word(rng), random_word(rng), random_word(rng)
        vectors.append((a, b, c))

    return [(a, b, c, fma(a, b, c)) for a, b, c in vectors[:count]]


def recip_vectors(rng, count):
    operands = [
        0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
        0x7FC00000, 0xFFC00001, 0x3F800000, 0xBF800000, 0x40000000, 0x40400000,
        0x7E800000, 0x7F000000, 0xFF000000, 0x7F400000, 0x7F7FFFFF, 0x00800000,
        0x80800000, 0x00800001, 0x3F800001, 0x3FFFFFFF, 0x3FC00000, 0x7E800001,
        0x7EFFFFFF, 0x7F000001, 0x3F7FFFFF,
    ]
    while len(operands) < count:
        kind = rng.randrange(4)
        if kind == 0:
            operands.append(rng.getrandbits(32))
        elif kind == 1:
            operands.append(make(rng.getrandbits(1), rng.randrange(1, 255), rng.getrandbits(23)))
        elif kind == 2:
            operands.append(make(rng.getrandbits(1), rng.choice([1, 2, 252, 253, 254]),
                                 rng.getrandbits(23)))
        else:
            fraction = rng.choice([0, 1, 0x7FFFFF, 0x7FFFFE, 1 << rng.randrange(23),
                                   rng.getrandbits(23) & ~((1 << rng.randrange(23)) - 1)])
            operands.append(make(rng.getrandbits(1), rng.randrange(100, 155), fraction))
    vectors = []
    for x in operands[:count]:
        r = recip(x)
        unum = random_word(rng) if rng.random() < 0.8 else rng.choice(SPECIALS)
        vnum = random_word(rng) if rng.random() < 0.8 else rng.choice(SPECIALS)
        if rng.random() < 0.2:
            # Products that land near the flush and overflow limits
            unum = make(rng.getrandbits(1), max(1, min(254, 127 + 127 - fields(r)[1] + rng.randrange(-1, 2) - 126)), rng.getrandbits(23))
        vectors.append((x, unum, vnum, r, mul(unum, r), mul(vnum, r)))
    return vectors


# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

def float_word(rng, low, high):
    import struct
    number = rng.uniform(low, high)
    return struct.unpack("<I", struct.pack("<f", number))[0]


def candidate_vectors(rng, count):
    candidates = []
    for index in range(count):
        kind = index % 8
        matrix = [[float_word(rng, -2.0, 2.0) for _ in range(4)] for _ in range(3)]
        origin = [float_word(rng, -100.0, 100.0) for _ in range(3)]
        direction = [float_word(rng, -1.0, 1.0) for _ in range(3)]
        vertices = [[float_word(rng, -50.0, 50.0) for _ in range(3)] for _ in range(3)]
        if kind == 1:
            # Random bit patterns, specials included
            matrix = [[random_word(rng) for _ in range(4)] for _ in range(3)]
            origin = [random_word(rng) for _ in range(3)]
            direction = [random_word(rng) for _ in range(3)]
            vertices = [[random_word(rng) for _ in range(3)] for _ in range(3)]
        elif kind == 2:
            # Degenerate triangle, det is zero
            vertices[2] = list(vertices[1])
        elif kind == 3:
            # A special value in one input word
            target = rng.randrange(27)
            word = rng.choice(SPECIALS)
            if target < 12:
                matrix[target // 4][target % 4] = word
            elif target < 15:
                origin[target - 12] = word
            elif target < 18:
                direction[target - 15] = word
            else:
                vertices[(target - 18) // 3][(target - 18) % 3] = word
        elif kind == 4:
            # Identity matrix and a hit through a unit triangle
            matrix = [[ONE, 0, 0, 0], [0, ONE, 0, 0], [0, 0, ONE, 0]]
            origin = [0x3E800000, 0x3E800000, 0xBF800000]
            direction = [0, 0, ONE]
            vertices = [[0, 0, 0], [ONE, 0, 0], [0, ONE, 0]]
        if kind in (5, 6):
            demand = rng.choice([0x00C0, 0x0FC0, 0x0040, 0x0800])
        else:
            demand = rng.choice([0xFFFF, 0xF000, 0x1040, 0x8000, 0xFFC0])
        fetched = (demand & 0xF000) != 0
        if kind == 6:
            # Vertex words that must be read as +0 because none were fetched
            fetched = False
        warp = rng.randrange(8)
        lane = rng.randrange(32)
        expected = candidate_fields(matrix, origin, direction, vertices, demand, fetched)
        candidates.append({
            "matrix": matrix, "origin": origin, "direction": direction,
            "vertices": vertices, "demand": demand, "fetched": fetched,
            "warp": warp, "lane": lane, "expected": expected,
        })
    return candidates


# ----------------------------------------------------------------------------
# Reference model cross-check
# ----------------------------------------------------------------------------

def load_model(root):
    path = os.path.join(root, "model", "cau_fp.py")
    if not os.path.exists(path):
        return None
    sys.path.insert(0, root)
    import model.cau_fp as model
    return model


def cross_check(model, fma_list, recip_list, candidates):
    mismatches = []
    for a, b, c, expected in fma_list:
        if model.fma(a, b, c) != expected:
            mismatches.append(f"fma {a:08x} {b:08x} {c:08x}: model {model.fma(a, b, c):08x}, "
                              f"vectors {expected:08x}")
    for x, unum, vnum, r, u, v in recip_list:
        got = (model.recip(x), model.mul(unum, r), model.mul(vnum, r))
        if got != (r, u, v):
            mismatches.append(f"recip {x:08x}: model {got}, vectors {(r, u, v)}")
    for cand in candidates:
        vertices = cand["vertices"] if cand["fetched"] else None
        trace = model.candidate_trace(cand["matrix"], cand["origin"], cand["direction"], vertices)
        got = [trace["O", r] for r in range(3)] + [trace["D", r] for r in range(3)]
        got += [trace["u"], trace["v"], trace["det"]]
        got.append(model.status_word(cand["demand"], cand["fetched"], trace["det"]))
        if got != cand["expected"]:
            mismatches.append(f"candidate: model {[hex(x) for x in got]}, "
                              f"vectors {[hex(x) for x in cand['expected']]}")
    return mismatches


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fma", type=int, default=20000)
    parser.add_argument("--recip", type=int, default=4000)
    parser.add_argument("--candidates", type=int, default=240)
    parser.add_argument("--root", default=os.path.join(os.path.dirname(__file__), "..", "..", ".."))
    parser.add_argument("--corrupt", choices=["none", "fma", "recip", "candidate"], default="none",
                        help="flip one expected bit, to see a bench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    fma_list = fma_vectors(rng, args.fma)
    recip_list = recip_vectors(rng, args.recip)
    candidates = candidate_vectors(rng, args.candidates)

    model = load_model(os.path.abspath(args.root))
    if model is None:
        print("fp_vectors: model/cau_fp.py not found, no cross-check")
    else:
        mismatches = cross_check(model, fma_list, recip_list, candidates)
        for line in mismatches[:20]:
            print("MISMATCH", line)
        if mismatches:
            print(f"fp_vectors: {len(mismatches)} mismatches against model/cau_fp.py")
            return 1
        print(f"fp_vectors: {len(fma_list)} fma, {len(recip_list)} recip, {len(candidates)} "
              "candidates agree with model/cau_fp.py")

    if args.corrupt == "fma":
        a, b, c, expected = fma_list[7]
        fma_list[7] = (a, b, c, expected ^ 1)
    elif args.corrupt == "recip":
        row = list(recip_list[11])
        row[3] ^= 1
        recip_list[11] = tuple(row)
    elif args.corrupt == "candidate":
        candidates[5]["expected"][6] ^= 1

    os.makedirs(args.out, exist_ok=True)
    write_lines(os.path.join(args.out, "fma.hex"),
                [f"{a:08x}{b:08x}{c:08x}{r:08x}" for a, b, c, r in fma_list])
    write_lines(os.path.join(args.out, "recip.hex"),
                ["".join(f"{w:08x}" for w in row) for row in recip_list])

    # Candidate line: 27 input words, vertices flag, demand, warp, lane,
    # then the ten expected fields
    lines = []
    for cand in candidates:
        words = [w for row in cand["matrix"] for w in row]
        words += cand["origin"] + cand["direction"]
        words += [w for vertex in cand["vertices"] for w in vertex]
        meta = [int(cand["fetched"]), cand["demand"], cand["warp"], cand["lane"]]
        lines.append("".join(f"{w:08x}" for w in words + meta + cand["expected"]))
    write_lines(os.path.join(args.out, "candidates.hex"), lines)
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write(f"{len(fma_list)} {len(recip_list)} {len(candidates)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
