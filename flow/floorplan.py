#!/usr/bin/env python3
# ============================================================================
# floorplan.py : cau outline, macro slots, pin groups and regions
# ============================================================================
"""Derive the cau floorplan from the synthesized netlist.

The outline follows the standard-cell area of the netlist at 53% utilization
and an aspect of 4.5. Macro slots, pin groups and placement regions follow
the data flow: memory port, matrix cache, sequencer, ray store, four bank
pairs and the register slave, west to east.
"""

import argparse
import json
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["fakeram_256x64.lef", "fakeram7_64x256.lef", "fakeram7_64x28.lef"]

SITE_W = 0.054
ROW_H = 0.27
M4_PITCH = 0.048
MACRO_Y_GRID = 2.16          # rows and M4 tracks line up every 2.16 um
MARGIN = 2.16                # die edge to core edge
UTILIZATION = 0.53
ASPECT = 4.5
CORE_SCALE = 320.0           # length of the first proposal
# The outline and the memory port's gap derived at the RTL freeze; later RTL
# changes keep them, and the gap only grows if the port no longer fits
FROZEN_CORE = (376.272, 83.700)
FROZEN_MEM_GAP = 40.38
HALO_X = 1.0
HALO_Y = 1.08
REGION_DENSITY = 0.60
SCAN_GROWTH = 0.3645 - 0.2916      # SDFHx1 over DFFHQNx1, um2
NESTED = {"cau_fp_seq": ["cau_recip", "cau_operand_file"]}
PIN_CHANNEL = 3.0                  # um of unfenced rows along a macro's pin face


def snap(value, grid, mode="nearest"):
    steps = value / grid
    if mode == "up":
        steps = math.ceil(steps - 1e-6)
    elif mode == "down":
        steps = math.floor(steps + 1e-6)
    else:
        steps = round(steps)
    return round(steps * grid, 4)


# ----------------------------------------------------------------------------
# Library and netlist
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def base_module(name):
    return name.lstrip("\\").split("$")[0].split("\\")[0]


INSTANCE = re.compile(r"^  (\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
MODULE = re.compile(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_netlist(path):
    """Return {module: [(type, instance)]} and the top module's name."""
    modules = {}
    current = None
    first = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                found = MODULE.match(line)
                if found:
                    current = found.group(1).lstrip("\\")
                    modules[current] = []
                    first = first or current
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if found:
                modules[current].append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
    return modules, first


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def walk(modules, sizes, top):
    """Flatten the hierarchy into leaf records: (path, cell, module path)."""
    leaves = []

    def visit(module, prefix, trail):
        for cell, name in modules[module]:
            if cell in modules:
                visit(cell, prefix + name + "/", trail + [(prefix + name + "/", base_module(cell))])
            else:
                leaves.append((prefix + name, cell, trail))

    visit(top, "", [])
    return leaves


# ----------------------------------------------------------------------------
# Module report
# ----------------------------------------------------------------------------
def module_table(leaves, sizes):
    """Cells, flops and area of each unit and of each module kind."""
    units = {}
    kinds = {}
    for path, cell, trail in leaves:
        if cell.startswith("fakeram"):
            continue
        area = sizes[cell][0] * sizes[cell][1]
        unit = trail[0][1] if trail else "cau (top glue)"
        for key, table in ((unit, units),):
            entry = table.setdefault(key, [0, 0, 0.0])
            entry[0] += 1
            entry[1] += is_flop(cell)
            entry[2] += area
        seen = set()
        for _, kind in trail:
            if kind in seen:
                continue
            seen.add(kind)
            entry = kinds.setdefault(kind, [0, 0, 0.0])
            entry[0] += 1
            entry[1] += is_flop(cell)
            entry[2] += area
    return units, kinds


def write_report(path, leaves, sizes):
    units, kinds = module_table(leaves, sizes)
    total = [sum(v[i] for v in units.values()) for i in range(3)]
    lines = ["Cells by unit (top-level instance), synthesized netlist", "",
             f"{'unit':<24}{'cells':>9}{'flops':>9}{'area um2':>11}"]
    for name, (cells, flops, area) in sorted(units.items(), key=lambda item: -item[1][2]):
        lines.append(f"{name:<24}{cells:>9}{flops:>9}{area:>11.1f}")
    lines.append(f"{'total':<24}{total[0]:>9}{total[1]:>9}{total[2]:>11.1f}")
    lines += ["", "Cells by module, each counted once per instance path", "",
              f"{'module':<24}{'cells':>9}{'flops':>9}{'area um2':>11}"]
    for name, (cells, flops, area) in sorted(kinds.items(), key=lambda item: -item[1][2]):
        lines.append(f"{name:<24}{cells:>9}{flops:>9}{area:>11.1f}")
    vt = {"L": 0, "R": 0, "SL": 0}
    for _, cell, _ in leaves:
        found = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
        if found:
            vt[found.group(1)] += 1
    cells = sum(vt.values())
    lines += ["", "Threshold voltage mix", ""]
    for flavour, count in vt.items():
        lines.append(f"{flavour + 'VT':<24}{count:>9}{100.0 * count / cells:>10.1f}%")
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return units, kinds


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
def outline(cell_area, macro_area):
    core_area = macro_area + cell_area / UTILIZATION
    height = snap(math.sqrt(core_area / ASPECT), ROW_H, "up")
    width = snap(core_area / height, SITE_W, "up")
    return width, height


# ----------------------------------------------------------------------------
# Macro slots, west to east
# ----------------------------------------------------------------------------
def macro_slots(width, height, sizes, units, core_x, core_y, mem_gap, channel):
    """Place the eleven large macros in one row and the tag array below."""
    bank_w, bank_h = sizes["fakeram_256x64"]
    wide_w, wide_h = sizes["fakeram7_64x256"]
    tag_w, tag_h = sizes["fakeram7_64x28"]
    scale = width / CORE_SCALE

    def area_of(*names):
        return sum(units.get(name, (0, 0, 0.0))[2] for name in names)

    # The sequencer's full-depth gap takes what the others leave
    ahb_area = area_of("cau_ahb_slave", "cau_regs", "cau_reset_sync")
    ahb_gap = max(5.0 * scale, ahb_area / (height * REGION_DENSITY))
    fixed = mem_gap + 2 * wide_w + 2 * HALO_X + wide_w + 2 * HALO_X + 8 * bank_w + 4 * channel \
        + 3 * 2 * HALO_X + HALO_X + ahb_gap
    seq_gap = width - fixed
    if seq_gap < 20.0:
        sys.exit(f"floorplan: sequencer gap of {seq_gap:.1f} um is too narrow")

    top = core_y + height
    wide_y = snap(top - wide_h, MACRO_Y_GRID, "down")
    bank_y = snap(core_y + (height - bank_h) / 2, MACRO_Y_GRID, "nearest")

    def site(x, mode="nearest"):
        return round(core_x + snap(x - core_x, SITE_W, mode), 4)

    slots = []
    x = core_x + mem_gap
    slots.append({"role": "matrix_row_2", "master": "fakeram7_64x256", "x": site(x), "y": wide_y, "orient": "R0"})
    x += wide_w
    # The two matrix macros abut, so the second is rounded away from the first
    slots.append({"role": "matrix_rows_01", "master": "fakeram7_64x256",
                  "x": site(slots[-1]["x"] + wide_w, "up"), "y": wide_y, "orient": "MY"})
    matrix_east = x + wide_w
    x = matrix_east + HALO_X + seq_gap + HALO_X
    slots.append({"role": "ray_store", "master": "fakeram7_64x256", "x": site(x), "y": wide_y, "orient": "R0"})
    ray_east = x + wide_w
    x = ray_east + 2 * HALO_X
    bank_x = []
    for pair in range(4):
        bank_x.append(x)
        x += bank_w + channel
        bank_x.append(x)
        x += bank_w + (2 * HALO_X if pair < 3 else HALO_X)
    for index, left in enumerate(bank_x):
        slots.append({"role": f"bank_{index}", "master": "fakeram_256x64", "x": site(left), "y": bank_y,
                      "orient": "MY" if index % 2 == 0 else "R0"})
    # The tag array stands below the row 2 macro, beside the cache logic
    tag_x = core_x + mem_gap + (wide_w - tag_w) / 2
    tag_y = snap(wide_y - HALO_Y - tag_h - 2 * HALO_Y, MACRO_Y_GRID, "down")
    slots.append({"role": "tag_array", "master": "fakeram7_64x28", "x": site(tag_x), "y": tag_y, "orient": "R0"})
    columns = {"mem_east": core_x + mem_gap, "matrix_east": matrix_east, "ray_west": ray_east - wide_w,
               "ray_east": ray_east, "bank_west": bank_x[0], "bank_east": bank_x[-1] + bank_w,
               "bank_x": bank_x, "wide_y": wide_y, "bank_y": bank_y, "bank_top": bank_y + bank_h,
               "ahb_west": core_x + width - ahb_gap, "channel": channel}
    return slots, columns


# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------
def package_fields(package):
    fields = {}
    with open(package) as source:
        for line in source:
            found = re.search(r"parameter\s+int\s+(CAND_\w+)\s*=\s*(\d+)", line)
            if found:
                fields[found.group(1)] = int(found.group(2))
    return fields


def pin_groups(core_x, core_y, width, height, columns, fields):
    """Each group spreads its ports, in the order given, along a span of one edge."""
    lsb = fields
    top = core_y + height
    mid_x = core_x + width / 2
    bank_x = columns["bank_x"]
    bank_w = bank_x[1] - bank_x[0] - columns["channel"]

    def bits(port, low, high):
        return [f"{port}[{bit}]" for bit in range(low, high + 1)]

    ray = bits("cand_data", lsb["CAND_ORIGIN_LSB"], lsb["CAND_TRI_LSB"] - 1)
    matrix = bits("cand_data", lsb["CAND_INST_LSB"], lsb["CAND_GEOM_LSB"] - 1) + \
        bits("cand_data", lsb["CAND_TRI_LSB"], lsb["CAND_BITS"] - 1)
    fixed = bits("cand_data", 0, lsb["CAND_INST_LSB"] - 1) + \
        bits("cand_data", lsb["CAND_GEOM_LSB"], lsb["CAND_ORIGIN_LSB"] - 1)
    groups = [
        {"name": "matrix address", "edge": "N", "from": columns["mem_east"], "to": columns["matrix_east"], "ports": matrix},
        {"name": "ray", "edge": "N", "from": columns["matrix_east"], "to": columns["ray_east"], "ports": ray},
        {"name": "clock and reset", "edge": "N", "from": mid_x - 1.0, "to": mid_x + 1.0,
         "ports": ["core_clk", "core_rst_n"]},
        {"name": "fixed fields", "edge": "N", "from": columns["bank_west"], "to": columns["bank_east"],
         "ports": ["cand_valid", "cand_ready"] + fixed},
        {"name": "query request", "edge": "S", "from": bank_x[3] + bank_w - 2.0, "to": bank_x[4] + 2.0,
         "ports": ["query_req_valid", "query_req_ready", "query_rsp_valid"] + bits("query_req_warp", 0, 2) +
         bits("query_req_field", 0, 3) + bits("query_req_mask", 0, 31)},
        {"name": "memory request", "edge": "W", "from": core_y + 0.55 * height, "to": top - 2.0,
         "ports": ["mem_req_valid"] + bits("mem_req_tag", 0, 7) + bits("mem_req_addr", 0, 39)},
        {"name": "memory return", "edge": "W", "from": core_y + 2.0, "to": core_y + 0.5 * height,
         "ports": ["mem_rtn_valid", "mem_rtn_credit"] + bits("mem_rtn_tag", 0, 7) + bits("mem_rtn_data", 0, 127)},
        {"name": "AHB-Lite", "edge": "E", "from": core_y + 0.2 * height, "to": core_y + 0.8 * height,
         "ports": ["fabric_clk", "fabric_rst_n", "ahb_sel", "ahb_ready", "ahb_write"] + bits("ahb_trans", 0, 1) +
         bits("ahb_size", 0, 2) + bits("ahb_addr", 0, 11) + bits("ahb_wdata", 0, 31) + ["ahb_readyout", "ahb_resp"] +
         bits("ahb_rdata", 0, 31)},
        {"name": "scan enable", "edge": "E", "from": core_y + 0.82 * height, "to": core_y + 0.84 * height,
         "ports": ["scan_en"]},
    ]
    # Core chains take horizontal bands, entering and leaving at the east edge
    for chain in range(15):
        centre = core_y + (chain + 0.5) * height / 15
        groups.append({"name": f"scan chain {chain}", "edge": "E", "from": centre - 0.6, "to": centre + 0.6,
                       "ports": [f"scan_in[{chain}]", f"scan_out[{chain}]"]})
    groups.append({"name": "scan chain 15", "edge": "E", "from": core_y + 0.5 * height - 0.6,
                   "to": core_y + 0.5 * height + 0.6, "ports": ["scan_in[15]", "scan_out[15]"]})
    for bank in range(8):
        left = bank_x[bank]
        groups.append({"name": f"response bank {bank}", "edge": "S", "from": left + 1.0, "to": left + bank_w - 1.0,
                       "ports": bits("query_rsp_data", 32 * bank, 32 * bank + 31)})
    return groups


# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------
def scan_area(units, name):
    """Cell area of a unit once its flops are scan flops."""
    cells, flops, area = units.get(name, (0, 0, 0.0))
    return area + flops * SCAN_GROWTH


def regions(core_x, core_y, width, height, columns, units, prefixes, sizes, density):
    """Fence the large units into the gaps and strips that the data flow gives them.

    Every fence is sized for its unit's area after scan insertion at
    REGION_DENSITY. Whatever no fence takes is left to the other units,
    the tie cells and the repair buffers.
    """
    wide_w = sizes["fakeram7_64x256"][0]
    bank_w, bank_h = sizes["fakeram_256x64"]
    top = core_y + height
    strip_top = columns["wide_y"] - HALO_Y
    strip_h = strip_top - core_y
    bank_low = columns["bank_y"] - HALO_Y
    bank_high = columns["bank_top"] + HALO_Y
    found = []

    # Fence edges lie on the site and row grid, or legal cells at an edge
    # count as outside their region
    def box(x0, y0, x1, y1):
        return [round(core_x + snap(x0 - core_x, SITE_W, "up"), 3), round(core_y + snap(y0 - core_y, ROW_H, "up"), 3),
                round(core_x + snap(x1 - core_x, SITE_W, "down"), 3),
                round(core_y + snap(y1 - core_y, ROW_H, "down"), 3)]

    def need(*names):
        area = sum(scan_area(units, name) for name in names)
        for name in names:
            area -= sum(scan_area(units, nested) for nested in NESTED.get(name, []))
        return area / density

    def add(name, units_in, boxes, free, fence=True):
        members = [prefix for unit in units_in for prefix in prefixes.get(unit, [])]
        area = sum(scan_area(units, unit) for unit in units_in)
        for nested in NESTED.get(units_in[0], []):
            area -= scan_area(units, nested)
        found.append({"name": name, "units": units_in, "prefixes": members, "boxes": boxes, "fence": fence,
                      "cell_area": round(area, 1), "free_area": round(free, 1)})

    # One rectangle per fence. A fence stops PIN_CHANNEL short of a macro's
    # pin face, so that the cache and pending glue, tie cells and repair
    # buffers on those pins find rows there. Memory port: the west gap.
    west = box(core_x, core_y, columns["mem_east"] - HALO_X - PIN_CHANNEL, top)
    add("memory", ["cau_mem_port"], [west], (west[2] - west[0]) * height)

    # Sequencer: the full-depth gap. Its reciprocal takes the east end of the
    # strip below the rows 0 and 1 macro, its operand file the strip below
    # the ray store, next to the pipes on either side. These regions are
    # sized and reported but not fenced. Fenced, the placer pinned their
    # cells against the fence edges that face the operand buses, and global
    # routing overflowed there; unfenced, the macro and pin placement keep
    # the units in these regions by connectivity alone.
    gap = box(columns["matrix_east"] + HALO_X + PIN_CHANNEL, core_y, columns["ray_west"] - HALO_X - PIN_CHANNEL, top)
    add("sequencer", ["cau_fp_seq"], [gap], (gap[2] - gap[0]) * height, fence=False)
    recip = box(columns["matrix_east"] - wide_w, core_y, columns["matrix_east"] + HALO_X, strip_top)
    add("reciprocal", ["cau_recip"], [recip], (recip[2] - recip[0]) * strip_h, fence=False)
    operand = box(columns["ray_west"] - HALO_X, core_y, columns["ray_east"] + HALO_X, strip_top)
    add("operand_file", ["cau_operand_file"], [operand], (operand[2] - operand[0]) * strip_h, fence=False)

    # Attribute store: the bank row with its channels, and as much of the
    # strips above and below as it needs; the outer parts of the strips stay
    # free for the intake's registers (north) and the query's (south). It is
    # sized and reported but not fenced: its logic follows the banks, and a
    # fence left no room there for the intake, the query and repair buffers.
    bank_x0 = columns["bank_west"] - HALO_X
    bank_x1 = columns["bank_east"] + HALO_X
    row_free = (bank_x1 - bank_x0) * (bank_high - bank_low) - 8 * (bank_w + 2 * HALO_X) * (bank_h + 2 * HALO_Y)
    extra = max(need("cau_attr_store") - row_free, 0.0) / (bank_x1 - bank_x0)
    north_room = need("cau_intake") / (bank_x1 - bank_x0)
    south_room = need("cau_query") / (bank_x1 - bank_x0)
    north = min(extra / 2, top - bank_high - north_room)
    south = min(extra - north, bank_low - core_y - south_room)
    store = box(bank_x0, bank_low - south, bank_x1, bank_high + north)
    add("attribute_store", ["cau_attr_store"], [store], row_free + (north + south) * (bank_x1 - bank_x0),
        fence=False)
    return found


def budget(regions_found, units, core_area, macro_area):
    """Print each fence's need against its room, and the room left outside."""
    fenced = {unit for region in regions_found if region["fence"] for unit in region["units"]}
    print(f"{'region':<18}{'cells um2':>11}{'room um2':>11}{'density':>9}")
    for region in regions_found:
        print(f"{region['name']:<18}{region['cell_area']:>11.0f}{region['free_area']:>11.0f}"
              f"{region['cell_area'] / region['free_area']:>9.2f}")
    rest = sum(scan_area(units, unit) for unit in units if unit not in fenced)
    room = core_area - macro_area - sum(region["free_area"] for region in regions_found if region["fence"])
    print(f"{'outside fences':<18}{rest:>11.0f}{room:>11.0f}{rest / room:>9.2f}")
    return rest / room


def unit_prefixes(modules, top):
    """Instance-path prefix of every top-level unit, and of every synchronizer."""
    prefixes = {}
    syncs = []
    reset_syncs = []

    def visit(module, prefix):
        for cell, name in modules[module]:
            if cell in modules:
                kind = base_module(cell)
                path = prefix + name + "/"
                if module == top or any(kind in nested for nested in NESTED.values()):
                    prefixes.setdefault(kind, []).append(path)
                if kind == "cau_sync":
                    syncs.append(path)
                if kind == "cau_reset_sync":
                    reset_syncs.append(path)
                visit(cell, path)

    visit(top, "")
    return prefixes, syncs, reset_syncs


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--package", default="rtl/cau_pkg.sv")
    parser.add_argument("--report")
    parser.add_argument("--out")
    args = parser.parse_args()

    sizes = read_lef_sizes([os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS + MACRO_LEFS])
    modules, top = read_netlist(args.netlist)
    leaves = walk(modules, sizes, top)
    missing = sorted({cell for _, cell, _ in leaves if cell not in sizes})
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing)}")
    if args.report:
        top_units, kinds = write_report(args.report, leaves, sizes)
    else:
        top_units, kinds = module_table(leaves, sizes)
    units = dict(kinds)
    units.update(top_units)
    if not args.out:
        return

    cell_area = sum(sizes[cell][0] * sizes[cell][1] for _, cell, _ in leaves if not cell.startswith("fakeram"))
    macro_area = sum(sizes[cell][0] * sizes[cell][1] for _, cell, _ in leaves if cell.startswith("fakeram"))
    width, height = FROZEN_CORE
    derived = outline(cell_area, macro_area)
    print(f"floorplan: core {width:.3f} x {height:.3f} um as frozen; this netlist derives "
          f"{derived[0]:.3f} x {derived[1]:.3f} um")
    core_x = core_y = MARGIN
    die = [0.0, 0.0, round(width + 2 * MARGIN, 4), round(height + 2 * MARGIN, 4)]
    core = [core_x, core_y, round(core_x + width, 4), round(core_y + height, 4)]

    # Widen the west gap and the bank channels until their fences hold their
    # units at REGION_DENSITY; the sequencer's gap gives up the width
    prefixes, syncs, reset_syncs = unit_prefixes(modules, top)
    scale = width / CORE_SCALE
    mem_gap = 15.0 * scale
    mem_gap = max(mem_gap, FROZEN_MEM_GAP, scan_area(units, "cau_mem_port") / (height * max(REGION_DENSITY, 0.6))
                  + HALO_X + PIN_CHANNEL)
    channel = max(2 * HALO_X + 3.0, 6.5 * scale)
    scan_total = sum(scan_area(top_units, unit) for unit in top_units)
    density = max(REGION_DENSITY, scan_total / (width * height - macro_area) + 0.02)
    for attempt in range(200):
        slots, columns = macro_slots(width, height, sizes, units, core_x, core_y, mem_gap, channel)
        fences = {region["name"]: region for region in
                  regions(core_x, core_y, width, height, columns, units, prefixes, sizes, density)}
        load = {name: region["cell_area"] / region["free_area"] for name, region in fences.items()}
        if load["sequencer"] > density or (load["memory"] <= density and load["attribute_store"] <= density):
            break
        if load["memory"] > density:
            mem_gap += 0.5
        if load["attribute_store"] > density:
            channel += 0.25
    fences = list(fences.values())
    groups = pin_groups(core_x, core_y, width, height, columns, package_fields(args.package))
    outside = budget(fences, top_units, width * height, macro_area)
    fenced_loads = [region["cell_area"] / region["free_area"] for region in fences if region["fence"]]
    place_density = round(min(0.80, max([outside] + fenced_loads) + 0.06), 2)

    plan = {
        "generator": "flow/floorplan.py",
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "utilization": UTILIZATION,
        "aspect": ASPECT,
        "die": die,
        "core": core,
        "halo": [HALO_X, HALO_Y],
        "macros": slots,
        "pins": groups,
        "regions": fences,
        "units": prefixes,
        "synchronizers": syncs,
        "reset_synchronizers": reset_syncs,
        "scan_chains": 16,
        "signal_layers": ["M1", "M7"],
        "supply_layers": ["M8", "M9"],
    }
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(plan, out, indent=1)
    with open(os.path.join(args.out, "outline.mk"), "w") as out:
        out.write("# Written by flow/floorplan.py from the synthesized netlist\n")
        out.write(f"export DIE_AREA  = {' '.join(str(v) for v in die)}\n")
        out.write(f"export CORE_AREA = {' '.join(str(v) for v in core)}\n")
        out.write(f"export CAU_FLOORPLAN = {os.path.abspath(os.path.join(args.out, 'floorplan.json'))}\n")
        out.write(f"export PLACE_DENSITY = {place_density}\n")
    print(f"floorplan: fence density {density:.2f}, placement density {place_density}")
    print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {width:.2f} x {height:.2f} um ({width / height:.2f}:1)")


if __name__ == "__main__":
    main()
