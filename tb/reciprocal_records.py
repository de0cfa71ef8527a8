#!/usr/bin/env python3
# ============================================================================
# reciprocal_records.py : testbench constants for reciprocal edge cases
# ============================================================================
"""Prints the reciprocal edge-case constants of tb/cau_tb.sv.

    python3 tb/reciprocal_records.py            print the block
    python3 tb/reciprocal_records.py --check    fail if cau_tb.sv differs

The rays go with instance 14 at the reset base, whose matrix is diagonal,
and triangle 62 of the case files, whose edges lie on the x and y axes.
The first two give a determinant of -2^-122 and +2^-122, the others a
scaled u and v beyond the largest finite value, and one just below it.
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import cau_model as cm  # noqa: E402
from model import gen_cases as gc  # noqa: E402

INSTANCE = 14
TRIANGLE = 62
FULL = 0xFFFF

# (origin x, y, z, direction x, y, z) as FP32 patterns
RAYS = [
    (gc.bits(1.25), gc.bits(-2.5), gc.bits(0.75), gc.bits(0.5), gc.bits(-0.25), 0x44EB1950),
    (gc.bits(1.25), gc.bits(-2.5), gc.bits(0.75), gc.bits(0.5), gc.bits(-0.25), 0xC4EB1950),
    (gc.bits(2.0 ** 61), gc.bits(2.0 ** 62), gc.bits(0.75), gc.bits(0.5), gc.bits(-0.25),
     gc.bits(2000.0)),
    (gc.bits(-2.0 ** 61), gc.bits(2.0 ** 63), gc.bits(0.75), gc.bits(0.5), gc.bits(-0.25),
     gc.bits(2000.0)),
]

BEGIN = "  // reciprocal_records.py begin"
END = "  // reciprocal_records.py end"
TB = ROOT / "tb" / "cau_tb.sv"


def block():
    memory, _, triangles = gc.build_memory(random.Random(gc.SEED))
    triangle = triangles[TRIANGLE]
    lines = [BEGIN,
             f"  localparam int          RECIPROCAL_CASES    = {len(RAYS)};",
             f"  localparam logic [31:0] RECIPROCAL_INSTANCE = 32'd{INSTANCE};",
             f"  localparam logic [39:0] RECIPROCAL_TRIANGLE = 40'h{triangle:010X};"]
    rays = []
    fields = []
    for ray in RAYS:
        candidate = {"instance": INSTANCE, "demand": FULL, "triangle": triangle,
                     "origin_x": ray[0], "origin_y": ray[1], "origin_z": ray[2],
                     "direction_x": ray[3], "direction_y": ray[4], "direction_z": ray[5]}
        words = cm.computed_fields(candidate, memory, 0)
        rays.append("_".join(f"{w:08X}" for w in reversed(ray)))
        fields.append("_".join(f"{w:08X}" for w in reversed(words)))
    lines.append("  localparam logic [191:0] RECIPROCAL_RAY [RECIPROCAL_CASES] = '{")
    lines += [f"    192'h{r}{',' if k < len(rays) - 1 else ''}" for k, r in enumerate(rays)]
    lines.append("  };")
    lines.append("  localparam logic [319:0] RECIPROCAL_FIELDS [RECIPROCAL_CASES] = '{")
    lines += [f"    320'h{f}{',' if k < len(fields) - 1 else ''}" for k, f in enumerate(fields)]
    lines.append("  };")
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()
    lines = block()
    if not arguments.check:
        print("\n".join(lines))
        return 0
    text = TB.read_text().splitlines()
    if BEGIN not in text or END not in text:
        print("cau_tb.sv has no reciprocal_records.py block")
        return 1
    committed = text[text.index(BEGIN):text.index(END) + 1]
    if committed != lines:
        print("cau_tb.sv: reciprocal constants differ from the reference model")
        return 1
    print("checked the reciprocal constants of cau_tb.sv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
