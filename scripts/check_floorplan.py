#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed cau against its floorplan and scan targets
# ============================================================================
"""Hold the placed DEF and the flow settings to the floorplan and scan targets.

Exits non-zero on any fault, and on anything that it cannot read.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from floorplan import CELL_LEFS, MACRO_LEFS, PLATFORM, read_lef_sizes  # noqa: E402

LEGAL_ORIENTS = {"N", "FN", "S", "FS"}           # R0, MY, R180, MX
EDGE_OF_PORT = [
    (r"^(core_clk|core_rst_n|cand_)", "N"),
    (r"^query_", "S"),
    (r"^mem_", "W"),
    (r"^(fabric_|ahb_|scan_)", "E"),
]
UTILIZATION = 0.53
ASPECT = 4.5
SOUTH_WEST_KEEPOUT = 15.0                        # um, square free of macros
MAX_PLACED_UTILIZATION = 0.80
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = {"M8", "M9"}


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"check_floorplan: the DEF has no {name} section")
        found[name] = [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]
    return found


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    parts = sections(text)

    components = {}
    for entry in parts["COMPONENTS"]:
        words = entry.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            components[name] = (master, None, None, None)
            continue
        components[name] = (master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))

    pins = {}
    for entry in parts["PINS"]:
        name = entry.split()[1]
        net = re.search(r"\+ NET (\S+)", entry).group(1)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pins[name] = {"net": net, "layer": layer.group(1) if layer else None,
                      "xy": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
                      "use": use.group(1) if use else "SIGNAL"}

    nets = {}
    for entry in parts["NETS"]:
        name = entry.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry)

    supply_layers = set()
    for entry in parts["SPECIALNETS"]:
        supply_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "supply_layers": supply_layers}


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_outline(plan, design, sizes, faults):
    x0, y0, x1, y1 = plan["core"]
    width, height = x1 - x0, y1 - y0
    expected = plan["macro_area"] + plan["cell_area"] / UTILIZATION
    if abs(width * height - expected) > 0.01 * expected:
        faults.append(f"core area {width * height:.0f} um2 is not macros plus cells at 53% ({expected:.0f} um2)")
    if abs(width / height - ASPECT) > 0.1:
        faults.append(f"core aspect {width / height:.2f} is not {ASPECT}")
    if [round(v, 3) for v in design["die"]] != [round(v, 3) for v in plan["die"]]:
        faults.append(f"die {design['die']} differs from the floorplan's {plan['die']}")

    cell_area = macro_area = 0.0
    for master, x, y, orient in design["components"].values():
        w, h = sizes[master]
        if master.startswith("fakeram"):
            macro_area += w * h
        elif not master.startswith("TAPCELL"):
            cell_area += w * h
    placed = cell_area / (width * height - macro_area)
    print(f"utilization: synthesized {plan['cell_area'] / (width * height - plan['macro_area']):.3f}, "
          f"placed {placed:.3f}")
    if placed > MAX_PLACED_UTILIZATION:
        faults.append(f"placed utilization {placed:.3f} is over {MAX_PLACED_UTILIZATION}")
    return x0, y0, x1, y1


def check_macros(plan, design, sizes, core, faults):
    x0, y0, x1, y1 = core
    hx, hy = plan["halo"]
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if not master.startswith("fakeram"):
            continue
        if x is None:
            faults.append(f"macro {name} is not placed")
            continue
        w, h = sizes[master]
        macros[name] = (x, y, x + w, y + h)
        if orient not in LEGAL_ORIENTS:
            faults.append(f"macro {name} has orientation {orient}; only N, FN, S and FS are legal")
        if x < x0 or y < y0 or x + w > x1 + 1e-6 or y + h > y1 + 1e-6:
            faults.append(f"macro {name} lies outside the core")
        if x < x0 + SOUTH_WEST_KEEPOUT and y < y0 + SOUTH_WEST_KEEPOUT:
            faults.append(f"macro {name} lies in the south-west corner")
        if round((x - x0) / 0.054, 3) % 1 or round(y / 2.16, 3) % 1:
            faults.append(f"macro {name} is off the placement grid")
    slots = {(round(m["x"], 3), round(m["y"], 3)) for m in plan["macros"]}
    for name, box in macros.items():
        if (round(box[0], 3), round(box[1], 3)) not in slots:
            faults.append(f"macro {name} is not in a slot of the floorplan")
    if len(macros) != 12:
        faults.append(f"{len(macros)} macros placed, not 12")

    # Halo keep-out: no standard cell inside a macro's halo
    intruders = 0
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("fakeram") or x is None:
            continue
        w, h = sizes[master]
        for mx0, my0, mx1, my1 in macros.values():
            if x < mx1 + hx and x + w > mx0 - hx and y < my1 + hy and y + h > my0 - hy:
                intruders += 1
                break
    if intruders:
        faults.append(f"{intruders} standard cells lie inside a macro halo")


def check_pins(design, faults):
    x_max, y_max = design["die"][2], design["die"][3]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] not in SUPPLY_LAYERS:
                faults.append(f"supply pin {name} is on {pin['layer']}")
            continue
        port = unescape(name)
        edge = next((side for pattern, side in EDGE_OF_PORT if re.match(pattern, port)), None)
        if edge is None:
            faults.append(f"port {port} belongs to no edge")
            continue
        if pin["xy"] is None:
            faults.append(f"port {port} is not placed")
            continue
        x, y = pin["xy"]
        actual = "W" if x <= 0.5 else "E" if x >= x_max - 0.5 else "S" if y <= 0.5 else "N" if y >= y_max - 0.5 else "?"
        if actual != edge:
            faults.append(f"port {port} is on edge {actual}, not {edge}")
        if int(pin["layer"][1:]) > int(SIGNAL_TOP[1:]):
            faults.append(f"port {port} is on {pin['layer']}, above {SIGNAL_TOP}")
        if port in ("core_clk", "core_rst_n") and abs(x - x_max / 2) > 0.05 * x_max:
            faults.append(f"port {port} is not at mid-length of the north edge")


def check_layers(design, config, faults):
    with open(config) as source:
        text = source.read()
    top = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", text, re.M)
    if not top or top.group(1) != SIGNAL_TOP:
        faults.append(f"MAX_ROUTING_LAYER is not {SIGNAL_TOP}")
    if not SUPPLY_LAYERS <= design["supply_layers"]:
        faults.append(f"the grid has no straps on {sorted(SUPPLY_LAYERS - design['supply_layers'])}")


def check_chains(plan, design, chains_file, faults):
    components = design["components"]
    driver_of = {}
    loads_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            key = (unescape(inst), pin)
            if pin in ("QN", "Y", "GCLK", "L", "H"):
                driver_of[net] = key
            loads_of.setdefault(net, []).append(key)
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(unescape(inst), pin)] = net
    masters = {unescape(name): value[0] for name, value in components.items()}
    port_net = {unescape(name): pin["net"] for name, pin in design["pins"].items()}

    def clock_root(net, depth=0):
        if depth > 30:
            return None
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                return unescape(pin)
        driver = driver_of.get(net)
        if driver is None:
            return None
        inst = driver[0]
        upstream = net_of.get((inst, "CLK")) or net_of.get((inst, "A"))
        return clock_root(upstream, depth + 1) if upstream else None

    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    other_flops = {name for name, master in masters.items()
                   if master.startswith(("DFF", "SDF")) and name not in scan_flops}
    unscanned = tuple(plan["reset_synchronizers"])
    for name in other_flops:
        if not name.startswith(unscanned):
            faults.append(f"flop {name} is neither a scan flop nor in the reset synchronizer")

    listed = {}
    with open(chains_file) as source:
        for line in source:
            if line.startswith("#"):
                continue
            chain, position, name = line.split()
            listed.setdefault(int(chain), []).append(unescape(name))
    if sorted(listed) != list(range(plan["scan_chains"])):
        faults.append(f"chains {sorted(listed)} are not 0 to {plan['scan_chains'] - 1}")

    seen = set()
    for chain in range(plan["scan_chains"]):
        # Trace from scan_in through SI and QN, across any buffer trees
        net = port_net.get(f"scan_in[{chain}]")
        order = []
        reached_port = False
        while net is not None:
            scan_loads, ports, frontier, visited = [], [], [net], set()
            while frontier:
                current = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in design["nets"].get(current, []):
                    if inst == "PIN":
                        ports.append(unescape(pin))
                        continue
                    inst = unescape(inst)
                    if pin == "SI":
                        scan_loads.append(inst)
                    elif pin == "A" and masters.get(inst, "").startswith(("BUF", "HB")):
                        frontier.append(net_of.get((inst, "Y")))
            if f"scan_out[{chain}]" in ports:
                reached_port = True
                break
            if len(scan_loads) != 1:
                if len(scan_loads) > 1:
                    faults.append(f"chain {chain} forks after {order[-1] if order else 'scan_in'}")
                break
            inst = scan_loads[0]
            if inst in order:
                faults.append(f"chain {chain} loops at {inst}")
                break
            order.append(inst)
            net = net_of.get((inst, "QN"))
        if not reached_port:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        if order != listed.get(chain):
            faults.append(f"chain {chain} in the DEF differs from the chain report")
        domains = {clock_root(net_of.get((inst, "CLK"))) for inst in order}
        wanted = {"fabric_clk"} if chain == plan["scan_chains"] - 1 else {"core_clk"}
        if domains != wanted:
            faults.append(f"chain {chain} holds clock domains {sorted(map(str, domains))}, not {sorted(wanted)}")
        for inst in order:
            if any(inst.startswith(prefix + "first_stage") for prefix in plan["synchronizers"]):
                position = order.index(inst)
                following = order[position + 1] if position + 1 < len(order) else None
                if following is None or not following.startswith(inst.split("first_stage")[0] + "sync_out"):
                    faults.append(f"synchronizer stage {inst} is not followed by its own second stage")
        seen.update(order)
        print(f"chain {chain:2d}: {len(order):5d} flops, {', '.join(sorted(map(str, domains)))}")
    missing = scan_flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    with open(args.floorplan) as source:
        plan = json.load(source)
    sizes = read_lef_sizes([os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS + MACRO_LEFS])
    design = read_def(args.def_file)
    unknown = {master for master, *_ in design["components"].values() if master not in sizes}
    if unknown:
        sys.exit(f"check_floorplan: no LEF size for {sorted(unknown)}")

    faults = []
    core = check_outline(plan, design, sizes, faults)
    check_macros(plan, design, sizes, core, faults)
    check_pins(design, faults)
    check_layers(design, args.config, faults)
    check_chains(plan, design, args.chains, faults)

    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
