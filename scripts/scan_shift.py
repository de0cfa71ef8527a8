#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift simulation
# ============================================================================
"""Trace the scan chains of a flat cau netlist and shift patterns through them.

Exits non-zero on any fault, and on anything that it cannot read or run.
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_cells  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
MACRO_MODELS = [os.path.join(ROOT, "rtl", "macro_models", name)
                for name in ("fakeram_256x64.sv", "fakeram7_64x256.sv", "fakeram7_64x28.sv")]
BENCH = os.path.join(ROOT, "tests", "gate", "scan_shift_tb.sv")
CHAINS = 16
FABRIC_CHAIN = 15
SCAN_FLOP = re.compile(r"^SDFH")
RESET_SYNC = "u_reset_sync/"
SIM_TIMEOUT = 900


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"^\s*module\s", text, re.M)
        if len(modules) != 1:
            raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
        self.instances = {}        # name -> (cell, {pin: net})
        self.alias = {}
        self.ports = {}            # port bit -> direction
        for statement in text.split(";"):
            self.statement(statement.strip())

    def statement(self, statement):
        statement = re.sub(r"^endmodule\s*", "", statement)
        if not statement or statement.startswith("module"):
            return
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = keyword
                else:
                    self.ports[name] = keyword
            return
        if keyword in ("wire", "reg", "supply0", "supply1", "tri"):
            return
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise NetlistError(f"cannot read '{statement[:80]}'")
            self.join(self.net(match.group(1)), self.net(match.group(2)))
            return
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise NetlistError(f"cannot read '{statement[:80]}'")
        self.instances[match.group(2).lstrip("\\")] = (match.group(1), self.pins(match.group(3)))

    # Escaped names keep their backslash, so that \a[3] never meets bit 3 of a
    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            match = re.match(r"(\\\S+)\s*(\[[^\]]*\])?", text)
            return match.group(1) + (match.group(2) or "").replace(" ", "")
        return re.sub(r"\s+", "", text)

    def pins(self, text):
        pins = {}
        position = 0
        while True:
            start = text.find(".", position)
            if start < 0:
                return pins
            match = re.compile(r"\.(\w+)\s*\(").match(text, start)
            if not match:
                raise NetlistError(f"cannot read pin list '{text[start:start + 60]}'")
            position = match.end()
            depth = 1
            index = position
            while depth:
                character = text[index]
                if character == "\\":
                    while not text[index].isspace():
                        index += 1
                    continue
                if character == "(":
                    depth += 1
                elif character == ")":
                    depth -= 1
                index += 1
            value = text[position:index - 1].strip()
            if value and not value.startswith("{"):
                pins[match.group(1)] = self.net(value)
            position = index

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}           # net -> (instance, pin)
        self.kind = {}             # cell -> "buffer" | "inverter" | "gate" | None
        for name, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            for pin, net in pins.items():
                net = netlist.find(net)
                if library and library.pins.get(pin, {}).get("direction") == "output":
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[netlist.find(port)] = (None, port)

    def cell_kind(self, cell):
        if cell not in self.kind:
            library = self.cells.get(cell)
            result = None
            if library is not None and library.state is None and not library.statetable:
                inputs, outputs = gate_cells.ports(library)
                if len(inputs) == 1 and len(outputs) == 1:
                    function = re.sub(r"[\s()]", "", library.pins[outputs[0]].get("function", ""))
                    if function == inputs[0]:
                        result = ("buffer", inputs[0])
                    elif function in ("!" + inputs[0], inputs[0] + "'"):
                        result = ("inverter", inputs[0])
            self.kind[cell] = result
        return self.kind[cell]

    def source(self, net, through_gates=False):
        """Follow a net back through buffers and inverters (and clock gates).

        Returns (instance or None for a port, pin or port name, inversions)."""
        inversions = 0
        for _ in range(200):
            net = self.netlist.find(net)
            if net in ("1'b0", "1'b1"):
                return None, net, inversions
            if net not in self.driver:
                return None, None, inversions
            instance, pin = self.driver[net]
            if instance is None:
                return None, pin, inversions
            cell, pins = self.netlist.instances[instance]
            kind = self.cell_kind(cell)
            if kind is None and through_gates and "clock_gating_integrated_cell" in self.cells[cell].attributes:
                clock = [name for name, attributes in self.cells[cell].pins.items()
                         if attributes.get("clock_gate_clock_pin") == "true"]
                kind = ("buffer", clock[0])
            if kind is None:
                return instance, pin, inversions
            if kind[0] == "inverter":
                inversions += 1
            if kind[1] not in pins:
                return None, None, inversions
            net = pins[kind[1]]
        raise NetlistError(f"buffer loop at {net}")


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
def read_chain_file(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise NetlistError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
            chains.setdefault(chain, [])
            if position != len(chains[chain]):
                raise NetlistError(f"{path}:{number}: position {position} out of order")
            chains[chain].append(name)
    return chains


def trace(netlist, cells, planned):
    """Return (faults, notes, chains) where chains[i] = (flops, link inversions)."""
    graph = Graph(netlist, cells)
    faults = []
    notes = []
    flops = sorted(name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell))
    others = sorted(name for name, (cell, _) in netlist.instances.items()
                    if cell in cells and cells[cell].state is not None and not SCAN_FLOP.match(cell))
    if not flops:
        raise NetlistError("the netlist holds no scan flop")
    for name in others:
        if name.startswith(RESET_SYNC):
            notes.append(f"not scanned (reset synchronizer): {name}")
        else:
            faults.append(f"flop {name} ({netlist.instances[name][0]}) is not a scan flop")

    # Scan enables, of flops and of clock gates
    for name, (cell, pins) in sorted(netlist.instances.items()):
        test_pin = None
        if SCAN_FLOP.match(cell):
            test_pin = "SE"
        elif cell in cells and "clock_gating_integrated_cell" in cells[cell].attributes:
            test_pin = [pin for pin, attributes in cells[cell].pins.items()
                        if attributes.get("clock_gate_test_pin") == "true"][0]
        if test_pin is None:
            continue
        instance, port, inversions = graph.source(pins.get(test_pin, ""))
        if instance is not None or port != "scan_en" or inversions % 2:
            faults.append(f"{test_pin} of {name} is not driven by scan_en (found {instance or port})")

    # Clock of every scan flop
    roots = {}
    for name in flops:
        instance, port, inversions = graph.source(netlist.instances[name][1].get("CLK", ""), True)
        if instance is not None or port not in ("core_clk", "fabric_clk") or inversions % 2:
            faults.append(f"clock of {name} does not come from core_clk or fabric_clk (found {instance or port})")
        roots[name] = port

    # Links from each scan input back to its source
    successor = {}
    for name in flops:
        instance, pin, inversions = graph.source(netlist.instances[name][1].get("SI", ""))
        if instance is None and pin is not None and pin.startswith("scan_in["):
            key = pin
        elif instance is not None and SCAN_FLOP.match(netlist.instances[instance][0]) and pin == "QN":
            key = instance
        else:
            faults.append(f"SI of {name} is driven by {instance or pin}, not by a chain")
            continue
        if key in successor:
            faults.append(f"{key} drives the scan inputs of {successor[key][0]} and {name}")
            continue
        successor[key] = (name, inversions)

    chains = {}
    placed = set()
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if start not in netlist.ports or end not in netlist.ports:
            faults.append(f"chain {chain}: port {start} or {end} is missing")
            continue
        order = []
        link_inversions = 0
        key = start
        while key in successor:
            name, inversions = successor[key]
            if name in placed:
                faults.append(f"chain {chain}: {name} is reached twice")
                break
            placed.add(name)
            order.append(name)
            link_inversions += inversions
            key = name
        tail, pin, inversions = graph.source(end)
        if not order:
            faults.append(f"chain {chain}: {start} reaches no scan flop")
        elif tail != order[-1] or pin != "QN":
            faults.append(f"chain {chain}: {end} is driven by {tail or pin}, not by the chain's last flop {order[-1]}")
        link_inversions += inversions
        chains[chain] = (order, link_inversions)
        clocks = {roots.get(name) for name in order}
        wanted = "fabric_clk" if chain == FABRIC_CHAIN else "core_clk"
        if clocks - {wanted}:
            faults.append(f"chain {chain}: holds flops clocked by {sorted(c for c in clocks - {wanted} if c)}")
        if link_inversions:
            notes.append(f"chain {chain}: {link_inversions} inverters between flops")
    unplaced = [name for name in flops if name not in placed]
    for name in unplaced[:20]:
        faults.append(f"scan flop {name} is in no chain")
    if len(unplaced) > 20:
        faults.append(f"... {len(unplaced) - 20} more scan flops in no chain")

    # Against the stitched order
    for chain in range(CHAINS):
        if chain not in planned:
            faults.append(f"chain {chain}: missing from the chain order file")
            continue
        traced = chains.get(chain, ([], 0))[0]
        if traced != planned[chain]:
            index = next((i for i, (a, b) in enumerate(zip(traced, planned[chain])) if a != b),
                         min(len(traced), len(planned[chain])))
            faults.append(f"chain {chain}: netlist order ({len(traced)} flops) differs from the chain "
                          f"order file ({len(planned[chain])} flops) at position {index}")
    for chain in sorted(set(planned) - set(range(CHAINS))):
        faults.append(f"chain order file names chain {chain}, beyond the {CHAINS} ports")
    return faults, notes, chains


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def write_chain_table(path, planned, chains):
    lines = [
        "// " + "=" * 76,
        "// scan_chains.svh : chain lengths written by scripts/scan_shift.py",
        "// " + "=" * 76,
    ]
    for chain in range(CHAINS):
        # The stitched order sets the length. Every SDFH stage inverts (QN
        # only), and inverters found between flops add to that.
        length = len(planned.get(chain, []))
        inversions = chains.get(chain, ([], 0))[1]
        lines.append(f"chain_length[{chain}] = {length};")
        lines.append(f"chain_invert[{chain}] = {(length + inversions) % 2};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(netlist_path, out, models):
    binary = os.path.join(out, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", "-I", out,
                       "-I", os.path.dirname(BENCH),
                       models, netlist_path, *MACRO_MODELS, BENCH]
    with open(os.path.join(out, "compile.log"), "w") as log:
        result = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return [f"iverilog failed (exit {result.returncode}), see {out}/compile.log"], []
    log_path = os.path.join(out, "simulation.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["vvp", "-n", binary], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SIM_TIMEOUT, cwd=out)
    except subprocess.TimeoutExpired:
        return [f"simulation timed out after {SIM_TIMEOUT} s"], []
    with open(log_path) as handle:
        lines = [line.rstrip() for line in handle]
    faults = []
    if result.returncode != 0:
        faults.append(f"vvp exited with {result.returncode}")
    chain_lines = [line for line in lines if line.startswith("SCAN chain")]
    faults += [line for line in lines if "FAIL" in line and not line.startswith(("SCAN SHIFT", "SCAN chain"))]
    faults += [f"{line.split()[1]} {line.split()[2]} failed" for line in chain_lines if " FAIL" in line]
    if len({line.split()[2] for line in chain_lines}) != CHAINS:
        faults.append(f"simulation reported {len(chain_lines)} of {CHAINS} chains")
    if "SCAN SHIFT PASS" not in lines:
        faults.append("simulation did not end with SCAN SHIFT PASS")
    return faults, chain_lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="flat netlist after scan stitching")
    parser.add_argument("--chains", required=True, help="chain order file of scan_stitch.tcl")
    parser.add_argument("--out", required=True, help="work folder under build/")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    faults = []
    try:
        models = os.path.join(arguments.out, "cells.v")
        cells = gate_cells.write_models([arguments.netlist], MACRO_MODELS, models)
        netlist = Netlist(arguments.netlist)
        planned = read_chain_file(arguments.chains)
        structure, notes, chains = trace(netlist, cells, planned)
    except (NetlistError, gate_cells.CellError, OSError, ValueError) as error:
        print(f"SCAN FAIL cannot check: {error}")
        print("SCAN SHIFT FAIL")
        return 1
    for note in notes:
        print(f"SCAN note: {note}")
    for fault in structure:
        print(f"SCAN FAIL structure: {fault}")
    faults += structure
    print(f"SCAN structure: {sum(len(c[0]) for c in chains.values())} flops traced in "
          f"{len(chains)} chains, {len(structure)} faults")

    # Simulate even when the trace failed, so that both views are reported
    write_chain_table(os.path.join(arguments.out, "scan_chains.svh"), planned, chains)
    simulation, chain_lines = simulate(os.path.abspath(arguments.netlist), os.path.abspath(arguments.out),
                                       os.path.abspath(models))
    for line in chain_lines:
        print(line)
    for fault in simulation:
        print(f"SCAN FAIL simulation: {fault}")
    faults += simulation
    print("SCAN SHIFT PASS" if not faults else f"SCAN SHIFT FAIL ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
