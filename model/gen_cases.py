# ============================================================================
# gen_cases.py : generator of the testbench case files
# ============================================================================
"""Writes tests/cases/*.hex for the top-level testbench.

    python3 -m model.gen_cases            write the files
    python3 -m model.gen_cases --check    fail if a committed file differs

memory.hex holds one 176-bit entry a line, {flags[7:0], address[39:0],
data[127:0]}.  Entry 0 holds the number of lines that follow in the address
field and the second matrix base in the data field.  Flags: bit 0 matrix line
at the reset base, bit 1 matrix line at the second base, bit 2 vertex line,
bits 5:4 the matrix row.

workload.hex, directed.hex and random.hex hold one 1056-bit record a line,
{fields at the second base[319:0], fields at the reset base[319:0],
candidate[415:0]}.  The fields are 6 to 15, field 6 lowest, and are zero for
a candidate that computes nothing or whose instance has no matrix at that
base.  Entry 0 holds the record count.
"""

import argparse
import math
import pathlib
import random
import struct
import sys

from model import cau_fp
from model import cau_model as cm

SEED = 20261221
SECOND_BASE = 0xFF_FFFF_FF00
TRIANGLE_BASE = 0x40_0000_0000
WRAP_TRIANGLE = 0xFF_FFFF_FFFE
TRIANGLES = 64
FULL = 0xFFFF
MATRIX_ONLY = 0x0FFF

INSTANCES = list(range(16)) + list(range(64, 80)) + [128, 129, 130, 192, 0x00FFFFC1,
                                                     0xFFFFFFFF]
WORKLOAD_INSTANCES = list(range(8))

# Instances at the reset base only. With them every cache entry has two
# instances: entries 0 to 15 use 0 to 15 and 64 to 79, entries 16 to 63 use
# tags 2 and 3. BORROW_INSTANCE has products whose low 35 bits are zero.
SWEEP_FIRST = list(range(16)) + list(range(144, 192))
SWEEP_SECOND = list(range(64, 80)) + list(range(208, 256))
EXTRA_INSTANCES = list(range(144, 192)) + list(range(208, 256))
BORROW_INSTANCE = 131
EXTRA_SEED = SEED + 2

# Directed records: (instance, demand), by index
DIRECTED = [
    # matrix aliasing: A, B, C, and a warm-up of entry 0
    (0, FULL), (64, FULL), (0, FULL), (0, MATRIX_ONLY),
    # invalidate and base change
    (5, FULL), (6, 0x00C0), (69, FULL), (7, 0x0FC0),
    (8, FULL), (9, 0x0201), (5, 0x0E00), (6, FULL),
    (69, 0x0FC0), (0x00FFFFC1, FULL), (0xFFFFFFFF, FULL), (70, FULL),
    # visibility and query stream
    (1, FULL), (2, FULL), (3, 0x0FC0), (4, FULL),
    (1, 0x0003), (2, 0x0030), (3, 0x0000), (4, 0x003F),
    (10, FULL), (11, FULL), (12, 0x1040), (13, 0x8000),
    (128, FULL), (192, 0x0FC0), (14, FULL), (15, FULL),
]

# Directed records with special rays: (instance, demand, special ray, triangle).
# They draw from their own generator, so that the records above and the other
# sets stay as they were.
SPECIAL_SEED = SEED + 1
DIRECTED_SPECIAL = [
    # determinant NaN (NaN direction), each between normal determinants
    (1, FULL, 0, 0), (2, FULL, 2, 1), (3, FULL, 0, 2), (4, FULL, 2, 3),
    (1, FULL, 2, 4), (2, FULL, 0, 5),
    # infinite origin with a normal determinant, infinite and zero determinants
    (3, FULL, 1, 6), (4, FULL, 0, 61), (1, FULL, 0, 7), (2, MATRIX_ONLY, 2, 8),
    (3, FULL, 0, 60), (4, FULL, 5, 9),
    # long borrows, from the translation and from the direction
    (BORROW_INSTANCE, MATRIX_ONLY, 7, 10), (BORROW_INSTANCE, FULL, 7, 11),
    (BORROW_INSTANCE, MATRIX_ONLY, 8, 12), (BORROW_INSTANCE, FULL, 8, 13),
]

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# ----------------------------------------------------------------------------
# Values
# ----------------------------------------------------------------------------

def bits(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def random_rotation(rng):
    q = [rng.gauss(0.0, 1.0) for _ in range(4)]
    norm = math.sqrt(sum(c * c for c in q))
    w, x, y, z = (c / norm for c in q)
    return [
        [1 - 2 * (y * y + z * z), 2 * (x * y - z * w), 2 * (x * z + y * w)],
        [2 * (x * y + z * w), 1 - 2 * (x * x + z * z), 2 * (y * z - x * w)],
        [2 * (x * z - y * w), 2 * (y * z + x * w), 1 - 2 * (x * x + y * y)],
    ]


def borrow_matrix(rng):
    # The product of 1 + 2^-10 and 1.0 or 1.5 has its low 35 bits zero, so
    # the translation -2^-60 borrows through all of them
    above_one = 0x3F802000
    return [[above_one, above_one, bits(rng.uniform(-2, 2)), 0xA1800000] for _ in range(3)]


def random_matrix(rng, instance):
    if instance == 14:
        # Signed zeros and subnormals, read as zeros
        return [[bits(2.0), 0x80000000, 0x00000001, 0x80000000],
                [0x807FFFFF, bits(-0.5), 0x00000000, bits(3.0)],
                [0x00400000, 0x80000000, bits(1.0), 0x80000001]]
    if instance == 15:
        # Singular and huge
        return [[bits(3e38), bits(3e38), 0, 0],
                [0, 0, 0, bits(1.0)],
                [bits(1e-30), bits(1e-30), bits(1e-30), 0]]
    rotation = random_rotation(rng)
    scale = rng.uniform(0.5, 2.0)
    return [[bits(scale * rotation[r][c]) for c in range(3)] + [bits(rng.uniform(-10, 10))]
            for r in range(3)]


def random_triangle(rng, k):
    if k == 60:
        v0 = [bits(rng.uniform(-4, 4)) for _ in range(3)]
        return [v0, list(v0), [bits(rng.uniform(-4, 4)) for _ in range(3)]]
    if k == 61:
        return [[bits(1e30), 0, 0], [0, bits(-1e30), 0], [0, 0, bits(1e30)]]
    if k == 62:
        return [[0x00000005, 0x80000007, 0], [bits(1e-20), 0, 0], [0, bits(1e-20), 0x00700000]]
    center = [rng.uniform(-5, 5) for _ in range(3)]
    return [[bits(c + rng.uniform(-2, 2)) for c in center] for _ in range(3)]


def random_ray(rng, special):
    origin = [bits(rng.uniform(-8, 8)) for _ in range(3)]
    direction = [rng.gauss(0.0, 1.0) for _ in range(3)]
    norm = math.sqrt(sum(c * c for c in direction)) or 1.0
    direction = [bits(c / norm) for c in direction]
    if special == 1:
        origin[rng.randrange(3)] = rng.choice([cau_fp.POS_INF, cau_fp.NEG_INF])
    elif special == 2:
        direction[rng.randrange(3)] = rng.choice([0x7FC00000, 0xFFFFFFFF, 0x7F800123])
    elif special == 3:
        origin = [0x00000001, 0x80700000, origin[2]]
    elif special == 4:
        direction = [0x80000000, 0x00000000, 0x80000000]
    elif special == 5:
        origin = [bits(3e38), bits(-3e38), bits(2e38)]
    elif special == 6:
        direction = [bits(1e-25), bits(-2e-25), bits(1e-26)]
    elif special == 7:
        origin[0] = bits(1.5)
        direction = [0x1C800000, bits(-1.0), direction[2]]
    elif special == 8:
        origin[0] = bits(-1.5)
        direction = [0x9C800000, bits(1.0), direction[2]]
    return origin, direction


# ----------------------------------------------------------------------------
# Memory image
# ----------------------------------------------------------------------------

def build_memory(rng):
    memory = cm.MemoryImage()
    flags = {}

    def place(address, line, flag):
        memory.place(address, line)
        flags[address & cm.ADDRESS_MASK] = flags.get(address & cm.ADDRESS_MASK, 0) | flag

    for base, flag in ((0, 1), (SECOND_BASE, 2)):
        for instance in INSTANCES:
            matrix = random_matrix(rng, instance)
            if base and instance in (14, 15):
                matrix = random_matrix(rng, 0)
            for r in range(3):
                place(cm.matrix_address(base, instance, r), cm.make_line(matrix[r]),
                      flag | (r << 4))

    triangles = []
    for k in range(TRIANGLES):
        address = WRAP_TRIANGLE if k == TRIANGLES - 1 else TRIANGLE_BASE + 4 * k
        vertices = random_triangle(rng, k)
        for v in range(3):
            line_address = cm.vertex_address(address, v)
            if line_address in memory.lines:
                # The wrapped line is the matrix line at address 0
                flags[line_address] |= 4
                continue
            place(line_address, cm.make_line(vertices[v] + [rng.getrandbits(32)]), 4)
        triangles.append(address)

    # Own generator, so that the lines above and the sets do not change
    extra = random.Random(EXTRA_SEED)
    for instance in EXTRA_INSTANCES + [BORROW_INSTANCE]:
        if instance == BORROW_INSTANCE:
            matrix = borrow_matrix(extra)
        else:
            matrix = random_matrix(extra, instance)
        for r in range(3):
            place(cm.matrix_address(0, instance, r), cm.make_line(matrix[r]), 1 | (r << 4))
    return memory, flags, triangles


# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

def random_demand(rng):
    kind = rng.random()
    fixed = rng.getrandbits(6)
    if kind < 0.2:
        return fixed
    if kind < 0.45:
        return fixed | (rng.getrandbits(6) << 6 or 0x0040)
    return fixed | (rng.getrandbits(6) << 6) | ((rng.getrandbits(4) or 1) << 12)


def make_candidate(rng, instance, demand, triangle, special=0):
    origin, direction = random_ray(rng, special)
    return cm.encode_candidate({
        "warp": rng.randrange(8),
        "lane": rng.randrange(32),
        "t": bits(rng.uniform(0.0, 100.0)),
        "primitive": rng.getrandbits(32),
        "instance": instance,
        "geometry": rng.getrandbits(32),
        "custom": rng.getrandbits(24),
        "kind": rng.getrandbits(8),
        "demand": demand,
        "origin_x": origin[0], "origin_y": origin[1], "origin_z": origin[2],
        "direction_x": direction[0], "direction_y": direction[1],
        "direction_z": direction[2],
        "triangle": triangle,
    })


def record(memory, candidate_bits):
    candidate = cm.decode_candidate(candidate_bits)
    expected = []
    for base in (0, SECOND_BASE):
        fields = [0] * 10
        lines = [cm.matrix_address(base, candidate["instance"], r) for r in range(3)]
        present = all(line in memory.lines for line in lines)
        if cm.is_computed(candidate["demand"]) and present:
            fields = cm.computed_fields(candidate, memory, base)
        word = 0
        for k, field in enumerate(fields):
            word |= field << (32 * k)
        expected.append(word)
    return (expected[1] << 736) | (expected[0] << 416) | candidate_bits


def build_special(triangles):
    rng = random.Random(SPECIAL_SEED)
    special = [make_candidate(rng, instance, demand, triangles[triangle], special)
               for instance, demand, special, triangle in DIRECTED_SPECIAL]
    sweep = [make_candidate(rng, instance, MATRIX_ONLY, triangles[0])
             for instance in SWEEP_FIRST + SWEEP_SECOND]
    return special + sweep


def build_sets(rng, memory, triangles):
    ordinary = triangles[:60]

    workload = []
    for k in range(256):
        instance = WORKLOAD_INSTANCES[k] if k < 8 else rng.choice(WORKLOAD_INSTANCES)
        workload.append(make_candidate(rng, instance, FULL, rng.choice(ordinary)))

    directed = [make_candidate(rng, instance, demand, rng.choice(ordinary))
                for instance, demand in DIRECTED]
    directed += build_special(triangles)

    randomized = []
    for _ in range(1024):
        special = rng.randrange(1, 7) if rng.random() < 0.08 else 0
        instance = rng.choice(INSTANCES)
        randomized.append(make_candidate(rng, instance, random_demand(rng),
                                         rng.choice(triangles), special))

    return {
        "workload": [record(memory, c) for c in workload],
        "directed": [record(memory, c) for c in directed],
        "random": [record(memory, c) for c in randomized],
    }


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def banner(name):
    rule = "// " + "=" * 76
    return [rule, f"// {name} : generated by python3 -m model.gen_cases, do not edit", rule]


def memory_text(memory, flags):
    lines = banner("memory.hex")
    addresses = sorted(memory.lines)
    lines.append(f"{(len(addresses) << 128) | SECOND_BASE:044x}")
    for address in addresses:
        entry = (flags[address] << 168) | (address << 128) | memory.lines[address]
        lines.append(f"{entry:044x}")
    return "\n".join(lines) + "\n"


def records_text(name, records):
    lines = banner(name)
    lines.append(f"{len(records):0264x}")
    lines += [f"{r:0264x}" for r in records]
    return "\n".join(lines) + "\n"


def generate():
    rng = random.Random(SEED)
    memory, flags, triangles = build_memory(rng)
    sets = build_sets(rng, memory, triangles)
    files = {"memory.hex": memory_text(memory, flags)}
    for name, records in sets.items():
        files[f"{name}.hex"] = records_text(f"{name}.hex", records)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    files = generate()
    stale = []
    for name, text in files.items():
        path = CASES / name
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
    if stale:
        print("out of date:", " ".join(stale))
        return 1
    print("checked" if arguments.check else "wrote", len(files), "files in", CASES)
    return 0


if __name__ == "__main__":
    sys.exit(main())
