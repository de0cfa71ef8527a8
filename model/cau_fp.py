# ============================================================================
# cau_fp.py : bit-exact FP32 arithmetic of the attribute unit
# ============================================================================
"""Operations on 32-bit patterns held in Python integers.

Values are decoded to exact fractions, combined exactly and rounded once.
Run ``python3 -m model.cau_fp`` for the self-test.
"""

from fractions import Fraction

NAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
ONE = 0x3F800000

MIN_NORMAL = Fraction(1, 2 ** 126)
OVERFLOW = Fraction(2 ** 128)


# ----------------------------------------------------------------------------
# Decoding
# ----------------------------------------------------------------------------

def sign_of(x):
    return (x >> 31) & 1


def is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF != 0


def is_inf(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF == 0


def is_zero(x):
    # Subnormal inputs are read as zeros of the same sign
    return (x >> 23) & 0xFF == 0


def negate(x):
    return (x ^ 0x80000000) & 0xFFFFFFFF


def value(x):
    """Exact value of a finite input, with subnormals flushed."""
    exponent = (x >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    if exponent == 0xFF:
        raise ValueError("value() of a NaN or infinity")
    significand = (x & 0x7FFFFF) | 0x800000
    magnitude = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign_of(x) else magnitude


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

def round_exact(exact):
    """Round a non-zero fraction as the specification's section 4.1 says."""
    negative = exact < 0
    magnitude = -exact if negative else exact
    sign = 0x80000000 if negative else 0

    # 2^e <= magnitude < 2^(e+1)
    e = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** e:
        e -= 1
    elif magnitude >= Fraction(2) ** (e + 1):
        e += 1

    # 24-bit significand, ties to even
    scaled = magnitude / Fraction(2) ** (e - 23)
    whole, remainder = divmod(scaled.numerator, scaled.denominator)
    twice = 2 * remainder
    if twice > scaled.denominator or (twice == scaled.denominator and whole & 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        e += 1

    if e < -126:
        return sign
    if e >= 128:
        return sign | POS_INF
    return sign | ((e + 127) << 23) | (whole & 0x7FFFFF)


# ----------------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------------

def fma(a, b, c):
    """a * b + c, computed exactly and rounded once."""
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    c &= 0xFFFFFFFF
    if is_nan(a) or is_nan(b) or is_nan(c):
        return NAN

    product_sign = sign_of(a) ^ sign_of(b)
    product_inf = is_inf(a) or is_inf(b)
    if product_inf and (is_zero(a) or is_zero(b)):
        return NAN
    if product_inf:
        if is_inf(c) and sign_of(c) != product_sign:
            return NAN
        return NEG_INF if product_sign else POS_INF
    if is_inf(c):
        return c

    product = value(a) * value(b)
    exact = product + value(c)
    if exact == 0:
        # Exactly zero sum: -0 only for (-0) + (-0)
        if product == 0 and product_sign and sign_of(c):
            return NEG_ZERO
        return POS_ZERO
    return round_exact(exact)


def mul(a, b):
    return fma(a, b, NEG_ZERO)


def recip(x):
    """Correctly rounded 1 / x."""
    x &= 0xFFFFFFFF
    if is_nan(x):
        return NAN
    if is_zero(x):
        return NEG_INF if sign_of(x) else POS_INF
    if is_inf(x):
        return NEG_ZERO if sign_of(x) else POS_ZERO
    return round_exact(1 / value(x))


# ----------------------------------------------------------------------------
# Computed candidate
# ----------------------------------------------------------------------------

def candidate_trace(matrix, origin, direction, vertices):
    """Every named intermediate of the 48 operations and the reciprocal.

    matrix is three rows of four words (translation last), origin and
    direction three words each, vertices three vertices of three words, or
    None for the +0 vertices of a candidate that fetches none.
    """
    if vertices is None:
        vertices = [[POS_ZERO] * 3 for _ in range(3)]
    W = matrix
    o = origin
    d = direction
    v0, v1, v2 = vertices
    t = {}

    # Object-space origin and direction
    for r in range(3):
        t["a", r] = fma(W[r][0], o[0], W[r][3])
        t["b", r] = fma(W[r][1], o[1], t["a", r])
        t["O", r] = fma(W[r][2], o[2], t["b", r])
        t["e", r] = fma(W[r][0], d[0], NEG_ZERO)
        t["f", r] = fma(W[r][1], d[1], t["e", r])
        t["D", r] = fma(W[r][2], d[2], t["f", r])
    O = [t["O", r] for r in range(3)]
    D = [t["D", r] for r in range(3)]

    # Edges and origin offset
    for k in range(3):
        t["E1", k] = fma(v1[k], ONE, negate(v0[k]))
        t["E2", k] = fma(v2[k], ONE, negate(v0[k]))
        t["S", k] = fma(O[k], ONE, negate(v0[k]))
    E1 = [t["E1", k] for k in range(3)]
    E2 = [t["E2", k] for k in range(3)]
    S = [t["S", k] for k in range(3)]

    # Cross products
    x, y, z = 0, 1, 2
    t["g", x] = fma(D[z], E2[y], NEG_ZERO)
    t["P", x] = fma(D[y], E2[z], negate(t["g", x]))
    t["g", y] = fma(D[x], E2[z], NEG_ZERO)
    t["P", y] = fma(D[z], E2[x], negate(t["g", y]))
    t["g", z] = fma(D[y], E2[x], NEG_ZERO)
    t["P", z] = fma(D[x], E2[y], negate(t["g", z]))
    t["h", x] = fma(S[z], E1[y], NEG_ZERO)
    t["Q", x] = fma(S[y], E1[z], negate(t["h", x]))
    t["h", y] = fma(S[x], E1[z], NEG_ZERO)
    t["Q", y] = fma(S[z], E1[x], negate(t["h", y]))
    t["h", z] = fma(S[y], E1[x], NEG_ZERO)
    t["Q", z] = fma(S[x], E1[y], negate(t["h", z]))
    P = [t["P", k] for k in range(3)]
    Q = [t["Q", k] for k in range(3)]

    # Dot products
    t["i"] = fma(E1[x], P[x], NEG_ZERO)
    t["j"] = fma(E1[y], P[y], t["i"])
    t["det"] = fma(E1[z], P[z], t["j"])
    t["m"] = fma(S[x], P[x], NEG_ZERO)
    t["n"] = fma(S[y], P[y], t["m"])
    t["unum"] = fma(S[z], P[z], t["n"])
    t["p"] = fma(D[x], Q[x], NEG_ZERO)
    t["q"] = fma(D[y], Q[y], t["p"])
    t["vnum"] = fma(D[z], Q[z], t["q"])

    # Reciprocal unit
    t["r"] = recip(t["det"])
    t["u"] = mul(t["unum"], t["r"])
    t["v"] = mul(t["vnum"], t["r"])
    return t


def status_word(demand, vertices_fetched, det):
    det_zero = 1 if det & 0x7FFFFFFF == 0 else 0
    return (demand & 0xFFFF) | (int(vertices_fetched) << 16) | (det_zero << 17)


def fetches_vertices(demand):
    return demand & 0xF000 != 0


def candidate(matrix, origin, direction, vertices, demand=None):
    """Fields 6 to 15 of a computed candidate, as a list of ten words.

    The vertices are used only when the demand mask asks for fields 12 to 15.
    Without a demand mask, full demand is assumed when vertices are given, and
    demand for fields 0 to 11 when they are None.
    """
    if demand is None:
        demand = 0xFFFF if vertices is not None else 0x0FFF
    fetched = fetches_vertices(demand)
    if fetched and vertices is None:
        raise ValueError("demand asks for vertices, none given")
    t = candidate_trace(matrix, origin, direction, vertices if fetched else None)
    fields = [t["O", r] for r in range(3)]
    fields += [t["D", r] for r in range(3)]
    fields += [t["u"], t["v"], t["det"]]
    fields.append(status_word(demand, fetched, t["det"]))
    return fields


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def _check(name, got, expected, failures):
    if got != expected:
        failures.append(f"{name}: got {got:08x}, expected {expected:08x}")


def _self_test():
    import ctypes
    import ctypes.util
    import random
    import struct

    def f(number):
        return struct.unpack("<I", struct.pack("<f", number))[0]

    failures = []
    ulp24 = 0x33800000     # 2^-24
    min_normal = 0x00800000
    max_float = 0x7F7FFFFF

    # Rounding of fma
    _check("1 + 2^-24 ties to even", fma(ONE, ONE, ulp24), ONE, failures)
    _check("1 + 3*2^-24 ties up", fma(ONE, ONE, 0x34400000), 0x3F800002, failures)
    _check("(1+2^-23) + 2^-24 ties up", fma(0x3F800001, ONE, ulp24), 0x3F800002, failures)
    _check("1 + 2^-24 + 2^-48 rounds up",
           fma(0x3F800001, 0x33800000, ONE), 0x3F800001, failures)
    _check("1 - 2^-25 ties to even", fma(ONE, ONE, 0xB3000000), ONE, failures)
    _check("single rounding", fma(0x3F800001, 0x3F800001, 0xBF800002), 0x28800000,
           failures)

    # Specials
    _check("0 * inf", fma(POS_ZERO, POS_INF, ONE), NAN, failures)
    _check("inf * -0", fma(POS_INF, NEG_ZERO, ONE), NAN, failures)
    _check("inf - inf", fma(POS_INF, ONE, NEG_INF), NAN, failures)
    _check("inf + inf", fma(POS_INF, ONE, POS_INF), POS_INF, failures)
    _check("-inf product", fma(NEG_INF, ONE, ONE), NEG_INF, failures)
    _check("finite + -inf", fma(ONE, ONE, NEG_INF), NEG_INF, failures)
    _check("NaN canonical", fma(0xFFFFFFFF, ONE, ONE), NAN, failures)
    _check("NaN in c", fma(ONE, ONE, 0x7F800001), NAN, failures)
    _check("NaN beats 0*inf", fma(0x7FA00000, POS_INF, POS_ZERO), NAN, failures)

    # Exact zero signs
    _check("-0 * 1 + -0", fma(NEG_ZERO, ONE, NEG_ZERO), NEG_ZERO, failures)
    _check("+0 * -1 + -0", fma(POS_ZERO, 0xBF800000, NEG_ZERO), NEG_ZERO, failures)
    _check("-0 * 1 + +0", fma(NEG_ZERO, ONE, POS_ZERO), POS_ZERO, failures)
    _check("+0 * 1 + -0", fma(POS_ZERO, ONE, NEG_ZERO), POS_ZERO, failures)
    _check("1 * 1 - 1", fma(ONE, ONE, 0xBF800000), POS_ZERO, failures)
    _check("-1 * 1 + 1", fma(0xBF800000, ONE, ONE), POS_ZERO, failures)
    _check("mul(-0, 1)", mul(NEG_ZERO, ONE), NEG_ZERO, failures)
    _check("mul(+0, 1)", mul(POS_ZERO, ONE), POS_ZERO, failures)
    _check("zero product + c", fma(POS_ZERO, ONE, 0xC0000000), 0xC0000000, failures)

    # Subnormal inputs
    _check("subnormal a", fma(0x00000001, 0x7F000000, ONE), ONE, failures)
    _check("-subnormal a", fma(0x80400000, ONE, NEG_ZERO), NEG_ZERO, failures)
    _check("subnormal c", fma(POS_ZERO, ONE, 0x807FFFFF), POS_ZERO, failures)
    _check("-subnormal c, -0 product", fma(NEG_ZERO, ONE, 0x807FFFFF), NEG_ZERO,
           failures)
    _check("subnormal * huge", mul(0x00400000, max_float), POS_ZERO, failures)

    # Tiny and huge results
    _check("2^-126 stays", mul(0x00800000, ONE), min_normal, failures)
    _check("2^-127 flushes", mul(min_normal, 0x3F000000), POS_ZERO, failures)
    _check("-2^-127 flushes", mul(min_normal, 0xBF000000), NEG_ZERO, failures)
    _check("rounds up to 2^-126", mul(0x3F000001, 0x00FFFFFE), min_normal, failures)
    _check("exact 2^-126 - 2^-150 flushes", mul(0x00FFFFFF, 0x3F000000), POS_ZERO,
           failures)
    _check("below 2^-126 after rounding", mul(0x00FFFFFD, 0x3F000000), POS_ZERO,
           failures)
    _check("tiny difference flushes", fma(0x00800001, ONE, 0x80800000), POS_ZERO,
           failures)
    _check("max float", fma(max_float, ONE, POS_ZERO), max_float, failures)
    _check("overflow by rounding", fma(max_float, ONE, 0x73000000), POS_INF, failures)
    _check("below overflow by rounding", fma(max_float, ONE, 0x72FFFFFF), max_float,
           failures)
    _check("-overflow", mul(0xFF000000, 0x40000000), NEG_INF, failures)

    # Reciprocal
    _check("recip 2", recip(0x40000000), 0x3F000000, failures)
    _check("recip 3", recip(0x40400000), 0x3EAAAAAB, failures)
    _check("recip -0", recip(NEG_ZERO), NEG_INF, failures)
    _check("recip subnormal", recip(0x00000010), POS_INF, failures)
    _check("recip -inf", recip(NEG_INF), NEG_ZERO, failures)
    _check("recip NaN", recip(0xFFC00001), NAN, failures)
    _check("recip 2^126", recip(0x7E800000), min_normal, failures)
    _check("recip 1.5 * 2^127 flushes", recip(0x7F400000), POS_ZERO, failures)
    _check("recip -2^127 flushes", recip(0xFF000000), NEG_ZERO, failures)
    _check("recip 2^-126", recip(min_normal), 0x7E800000, failures)

    # Against IEEE-754 single precision where no flush or overflow applies
    rng = random.Random(7)
    float32 = struct.Struct("<f")
    compared = 0
    for _ in range(20000):
        a = rng.getrandbits(32)
        b = rng.getrandbits(32)
        if rng.random() < 0.5:
            b = (b & 0x807FFFFF) | ((rng.randrange(100, 150)) << 23)
            a = (a & 0x807FFFFF) | ((rng.randrange(100, 150)) << 23)
        if is_nan(a) or is_nan(b) or is_zero(a) or is_zero(b):
            continue
        if is_inf(a) or is_inf(b):
            continue
        exact_product = value(a) * value(b)
        exact_sum = value(a) + value(b)
        products = [(float(exact_product), mul(a, b))]
        sums = [(float(exact_sum), fma(a, ONE, b))]
        for reference, got in products + sums:
            magnitude = abs(reference)
            if magnitude < 2.0 ** -125 or magnitude > 2.0 ** 127:
                continue
            expected = struct.unpack("<I", float32.pack(reference))[0]
            # float() of the exact value rounds once to double, which can
            # only disturb an exact tie, so check ties with the exact value
            if got != expected:
                exact = exact_product if (reference, got) in products else exact_sum
                if round_exact(exact) != got:
                    failures.append(f"IEEE compare {a:08x} {b:08x}: {got:08x}")
            compared += 1

    # Against the C library's fused multiply-add in the normal range
    libm = ctypes.CDLL(ctypes.util.find_library("m"))
    libm.fmaf.restype = ctypes.c_float
    libm.fmaf.argtypes = [ctypes.c_float] * 3
    fused = 0
    for _ in range(20000):
        words = []
        for _ in range(3):
            exponent = rng.choice([rng.randrange(1, 255), rng.randrange(110, 145)])
            words.append((rng.getrandbits(1) << 31) | (exponent << 23)
                         | rng.getrandbits(23))
        a, b, c = words
        if rng.random() < 0.3:
            # Near-cancellation of product and addend
            c = negate(mul(a, b)) ^ rng.getrandbits(2)
        reference = libm.fmaf(*(float32.unpack(struct.pack("<I", w))[0] for w in words[:2]),
                              float32.unpack(struct.pack("<I", c))[0])
        expected = struct.unpack("<I", float32.pack(reference))[0]
        if is_nan(expected) or is_inf(expected) or abs(reference) <= 2.0 ** -126:
            continue
        if abs(reference) >= 2.0 ** 127:
            continue
        got = fma(a, b, c)
        if got != expected:
            failures.append(f"fmaf compare {a:08x} {b:08x} {c:08x}: "
                            f"{got:08x} against {expected:08x}")
        fused += 1
    print(f"{fused} fmaf comparisons")

    # A computed candidate with an identity matrix and a known hit
    identity = [[ONE, 0, 0, 0], [0, ONE, 0, 0], [0, 0, ONE, 0]]
    origin = [f(0.25), f(0.25), f(-1.0)]
    direction = [0, 0, ONE]
    triangle = [[0, 0, 0], [ONE, 0, 0], [0, ONE, 0]]
    fields = candidate(identity, origin, direction, triangle)
    _check("origin x", fields[0], f(0.25), failures)
    _check("direction z", fields[5], ONE, failures)
    _check("u", fields[6], f(0.25), failures)
    _check("v", fields[7], f(0.25), failures)
    _check("det", fields[8], 0xBF800000, failures)
    _check("status", fields[9], 0x1FFFF, failures)
    no_vertices = candidate(identity, origin, direction, None, demand=0x00C0)
    _check("det without vertices", no_vertices[8], POS_ZERO, failures)
    _check("u without vertices", no_vertices[6], NAN, failures)
    _check("status without vertices", no_vertices[9], 0x200C0, failures)

    for line in failures:
        print("FAIL", line)
    print(f"{compared} IEEE comparisons")
    print("cau_fp self-test", "FAILED" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(_self_test())
