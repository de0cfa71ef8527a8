# ============================================================================
# cau_model.py : block-level reference model of the attribute unit
# ============================================================================
"""Candidate layout, memory image, matrix cache, attribute store and queries.

The model is untimed.  Events are applied in the order of their accepting
edges, a candidate ahead of a query at the same edge, which is the
visibility rule of the interface document, section 5.4.
"""

from model import cau_fp

WARPS = 8
LANES = 32
FIELDS = 16
MATRIX_ENTRIES = 64
ADDRESS_MASK = (1 << 40) - 1
COMPUTED_FIELDS = 0xFFC0
VERTEX_FIELDS = 0xF000

# ----------------------------------------------------------------------------
# Candidate layout
# ----------------------------------------------------------------------------

LAYOUT = [
    ("warp", 0, 3),
    ("lane", 3, 5),
    ("t", 8, 32),
    ("primitive", 40, 32),
    ("instance", 72, 32),
    ("geometry", 104, 32),
    ("custom", 136, 24),
    ("kind", 160, 8),
    ("demand", 168, 16),
    ("origin_x", 184, 32),
    ("origin_y", 216, 32),
    ("origin_z", 248, 32),
    ("direction_x", 280, 32),
    ("direction_y", 312, 32),
    ("direction_z", 344, 32),
    ("triangle", 376, 40),
]
CANDIDATE_BITS = 416


def encode_candidate(fields):
    bits = 0
    for name, lsb, width in LAYOUT:
        value = fields.get(name, 0)
        if value >> width:
            raise ValueError(f"{name} does not fit in {width} bits")
        bits |= value << lsb
    return bits


def decode_candidate(bits):
    return {name: (bits >> lsb) & ((1 << width) - 1) for name, lsb, width in LAYOUT}


def is_computed(demand):
    return demand & COMPUTED_FIELDS != 0


def fetches_vertices(demand):
    return demand & VERTEX_FIELDS != 0


def fixed_fields(candidate):
    """Fields 0 to 5 as the attribute store holds them."""
    return [
        candidate["t"],
        candidate["primitive"],
        candidate["instance"],
        candidate["geometry"],
        candidate["custom"],
        candidate["kind"],
    ]


# ----------------------------------------------------------------------------
# Memory image
# ----------------------------------------------------------------------------

def line_words(line):
    return [(line >> (32 * k)) & 0xFFFFFFFF for k in range(4)]


def make_line(words):
    line = 0
    for k, word in enumerate(words):
        line |= (word & 0xFFFFFFFF) << (32 * k)
    return line


def matrix_address(base, instance, row):
    return (base + 3 * instance + row) & ADDRESS_MASK


def vertex_address(triangle, vertex):
    return (triangle + vertex) & ADDRESS_MASK


class MemoryImage:
    """Sparse 16-byte lines; reading a line that was never placed fails."""

    def __init__(self):
        self.lines = {}

    def place(self, address, line):
        address &= ADDRESS_MASK
        if address in self.lines and self.lines[address] != line:
            raise ValueError(f"line {address:010x} placed twice with other data")
        self.lines[address] = line

    def read(self, address):
        return self.lines[address & ADDRESS_MASK]

    def matrix(self, base, instance):
        return [line_words(self.read(matrix_address(base, instance, r))) for r in range(3)]

    def vertices(self, triangle):
        return [line_words(self.read(vertex_address(triangle, k)))[:3] for k in range(3)]


def computed_fields(candidate, memory, base):
    """Fields 6 to 15 of a computed candidate read with the matrix base."""
    matrix = memory.matrix(base, candidate["instance"])
    origin = [candidate["origin_x"], candidate["origin_y"], candidate["origin_z"]]
    direction = [candidate["direction_x"], candidate["direction_y"], candidate["direction_z"]]
    vertices = None
    if fetches_vertices(candidate["demand"]):
        vertices = memory.vertices(candidate["triangle"])
    return cau_fp.candidate(matrix, origin, direction, vertices, candidate["demand"])


def requested_lines(candidate, base, miss):
    """Line addresses that a computed candidate makes the block request."""
    lines = []
    if miss:
        lines += [matrix_address(base, candidate["instance"], r) for r in range(3)]
    if fetches_vertices(candidate["demand"]):
        lines += [vertex_address(candidate["triangle"], k) for k in range(3)]
    return lines


# ----------------------------------------------------------------------------
# Matrix cache
# ----------------------------------------------------------------------------

class MatrixCache:
    """Direct-mapped residency in lookup order, which is candidate order."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.valid = [False] * MATRIX_ENTRIES
        self.tag = [0] * MATRIX_ENTRIES
        self.base = [0] * MATRIX_ENTRIES

    def lookup(self, instance, live_base):
        """Returns (miss, base of the matrix that the candidate reads)."""
        entry = instance % MATRIX_ENTRIES
        if self.valid[entry] and self.tag[entry] == instance:
            return False, self.base[entry]
        self.valid[entry] = True
        self.tag[entry] = instance
        self.base[entry] = live_base
        return True, live_base

    def invalidate(self):
        self.valid = [False] * MATRIX_ENTRIES


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Block:
    """Architectural state seen at the ports."""

    def __init__(self, memory):
        self.memory = memory
        self.reset()

    def reset(self):
        self.fields = [[[None] * FIELDS for _ in range(LANES)] for _ in range(WARPS)]
        self.cache = MatrixCache()
        self.live_base = 0
        self.shadow_base = 0
        self.requests = []
        self.fills = 0
        self.candidates = 0
        self.queries = 0
        self.computes = 0

    def write_base(self, low=None, high=None):
        if low is not None:
            self.shadow_base = (self.shadow_base & ~0xFFFFFFFF) | (low & 0xFFFFFFFF)
        if high is not None:
            self.shadow_base = (self.shadow_base & 0xFFFFFFFF) | ((high & 0xFF) << 32)

    def invalidate(self):
        self.cache.invalidate()
        self.live_base = self.shadow_base

    def accept_candidate(self, bits):
        candidate = decode_candidate(bits)
        state = self.fields[candidate["warp"]][candidate["lane"]]
        state[0:6] = fixed_fields(candidate)
        self.candidates += 1
        if is_computed(candidate["demand"]):
            miss, base = self.cache.lookup(candidate["instance"], self.live_base)
            self.fills += int(miss)
            self.computes += 1
            self.requests += requested_lines(candidate, base, miss)
            state[6:16] = computed_fields(candidate, self.memory, base)
        return candidate

    def accept_query(self, warp, field, mask):
        """Per lane, the value read, 0 for a masked lane, None if undefined."""
        self.queries += 1
        values = []
        for lane in range(LANES):
            if mask >> lane & 1:
                values.append(self.fields[warp][lane][field])
            else:
                values.append(0)
        return values

    def beats(self, values):
        """Four 256-bit beats of a query's values (undefined lanes as 0)."""
        result = []
        for beat in range(4):
            data = 0
            for j in range(8):
                data |= (values[8 * beat + j] or 0) << (32 * j)
            result.append(data)
        return result


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def _self_test():
    failures = []
    one = cau_fp.ONE
    memory = MemoryImage()
    identity = [[one, 0, 0, 0], [0, one, 0, 0], [0, 0, one, 0]]
    shifted = [[one, 0, 0, 0x40000000], [0, one, 0, 0], [0, 0, one, 0]]
    for r in range(3):
        memory.place(matrix_address(0, 0, r), make_line(identity[r]))
        memory.place(matrix_address(0, 64, r), make_line(shifted[r]))
    for k, vertex in enumerate([[0, 0, 0], [one, 0, 0], [0, one, 0]]):
        memory.place(vertex_address(0x4000000000, k), make_line(vertex + [0xDEADBEEF]))

    block = Block(memory)
    ray = {"origin_x": 0x3E800000, "origin_y": 0x3E800000, "origin_z": 0xBF800000,
           "direction_z": one, "triangle": 0x4000000000}
    first = encode_candidate(dict(ray, warp=1, lane=3, instance=0, demand=0xFFFF, t=7))
    second = encode_candidate(dict(ray, warp=1, lane=3, instance=64, demand=0x0040, t=8))
    fixed = encode_candidate(dict(warp=1, lane=3, instance=0, demand=0x0003, t=9))
    block.accept_candidate(first)
    values = block.accept_query(1, 12, 1 << 3 | 1 << 4)
    if values[3] != 0x3E800000 or values[4] is not None or values[5] != 0:
        failures.append(f"u after the first candidate: {values[3:6]}")
    block.accept_candidate(second)
    if block.accept_query(1, 6, 1 << 3)[3] != 0x40100000:
        failures.append("origin x through the translated matrix")
    block.accept_candidate(fixed)
    if block.accept_query(1, 0, 1 << 3)[3] != 9:
        failures.append("fixed-only candidate did not write t")
    if block.accept_query(1, 6, 1 << 3)[3] != 0x40100000:
        failures.append("fixed-only candidate changed a computed field")
    if block.fills != 2 or len(block.requests) != 9:
        failures.append(f"fills {block.fills}, requests {len(block.requests)}")
    if block.accept_query(1, 15, 1 << 3)[3] != 0x00020040:
        failures.append("status word without vertices")

    for line in failures:
        print("FAIL", line)
    print("cau_model self-test", "FAILED" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(_self_test())
