#!/usr/bin/env python3
# ============================================================================
# gate_cells.py : ASAP7 cell models from Liberty functions
# ============================================================================
"""Write four-state behavioural models of the ASAP7 cells that a netlist uses.

The models come from the Liberty functions of the platform's slow-corner
libraries and are written under build/ at run time. Flops and latches change
their outputs 1 ps after the clock, while combinational cells and clock gates
have no delay, so every clock edge of a zero-delay netlist lands in one time
step before any data moves.
"""

import argparse
import glob
import gzip
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY_GLOB = os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_*_SS_nldm_*.lib*")
VT_FILES = re.compile(r"_(LVT|RVT|SLVT)_SS_nldm_\d+\.lib(\.gz)?$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri"}


class CellError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # name -> attributes
        self.pin_order = []
        self.state = None       # ("ff" | "latch", (var1, var2), attributes)
        self.statetable = False
        self.attributes = {}


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, wanted):
    """Return the cells of one Liberty file whose names are in wanted."""
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []                  # (group kind, name, object)
    cell = None
    with opener(path, "rt") as handle:
        for line in handle:
            opens = line.count("{")
            closes = line.count("}")
            group = GROUP.match(line) if opens else None
            if group:
                kind, argument = group.group(1), group.group(2).strip().strip('"')
                target = None
                if kind == "cell" and len(stack) == 1:
                    cell = Cell(argument) if argument in wanted else None
                    target = cell
                elif cell is not None and len(stack) == 2:
                    if kind == "pin":
                        cell.pins[argument] = {}
                        cell.pin_order.append(argument)
                        target = cell.pins[argument]
                    elif kind in ("ff", "latch"):
                        names = tuple(part.strip() for part in argument.split(","))
                        cell.state = (kind, names, {})
                        target = cell.state[2]
                    elif kind == "statetable":
                        cell.statetable = True
                stack.append((kind, target))
                opens -= 1
            for _ in range(opens):
                stack.append(("other", None))
            if not group and cell is not None and len(stack) >= 2:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    target = cell.attributes if len(stack) == 2 else stack[-1][1]
                    if target is not None:
                        target[attribute.group(1)] = attribute.group(2).strip()
            for _ in range(closes):
                kind, _ = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    if cell is not None:
                        cells[cell.name] = cell
                    cell = None
    return cells


def liberty_files():
    files = sorted(path for path in glob.glob(LIBERTY_GLOB) if VT_FILES.search(path))
    if not files:
        raise CellError(f"no ASAP7 Liberty files match {LIBERTY_GLOB}")
    return files


def read_cells(wanted):
    found = {}
    for path in liberty_files():
        found.update(read_liberty(path, wanted))
    return found


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------
# Precedence, highest first: ! and ', ^, then * & or juxtaposition, then + |
TOKEN = re.compile(r"\s*(\(|\)|!|'|\^|\*|&|\+|\||[A-Za-z_][A-Za-z0-9_]*|[01])")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CellError(f"cannot read function '{text}' at {position}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    return tokens


class Expression:
    def __init__(self, text, names):
        self.tokens = tokenize(text)
        self.names = names
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise CellError(f"trailing '{self.peek()}' in function")
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                break
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            result = "~" + self.parse_unary()
        elif token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise CellError("unbalanced parenthesis in function")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in self.names:
                raise CellError(f"function names unknown signal '{token}'")
            result = self.names[token]
        else:
            raise CellError(f"unexpected '{token}' in function")
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def verilog(text, names):
    return Expression(text, names).parse()


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
def ports(cell):
    inputs = [pin for pin in cell.pin_order if cell.pins[pin].get("direction") == "input"]
    outputs = [pin for pin in cell.pin_order if cell.pins[pin].get("direction") == "output"]
    return inputs, outputs


def header(cell, inputs, outputs, extra=()):
    if not inputs and not outputs:
        return [f"module {cell.name};", *extra]
    lines = [f"module {cell.name} ("]
    declarations = [f"  input  {pin}" for pin in inputs] + [f"  output {pin}" for pin in outputs]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.extend(extra)
    return lines


def combinational(cell, inputs, outputs):
    names = {pin: pin for pin in inputs}
    lines = header(cell, inputs, outputs)
    for pin in outputs:
        function = cell.pins[pin].get("function")
        if function is None:
            raise CellError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog(function, names)};")
    lines.append("endmodule")
    return lines


def clock_gate(cell, inputs, outputs):
    kind = cell.attributes.get("clock_gating_integrated_cell", "")
    if kind != "latch_posedge_precontrol":
        raise CellError(f"{cell.name}: clock gate type '{kind}' is not modelled")
    role = {}
    for pin, attributes in cell.pins.items():
        for key in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                    "clock_gate_test_pin", "clock_gate_out_pin"):
            if attributes.get(key) == "true":
                role[key] = pin
    clock = role["clock_gate_clock_pin"]
    enable = role["clock_gate_enable_pin"]
    test = role.get("clock_gate_test_pin")
    output = role["clock_gate_out_pin"]
    internal = [pin for pin in cell.pin_order if cell.pins[pin].get("direction") == "internal"]
    state = internal[0] if internal else "IQ"
    open_value = f"({enable} | {test})" if test else enable
    names = {pin: pin for pin in inputs}
    names[state] = "latched"
    body = [
        "  reg latched;",
        "",
        "  // Latch open while the clock is low",
        f"  always @({clock} or {enable}" + (f" or {test})" if test else ")"),
        f"    if ({clock} === 1'b0)",
        f"      latched = {open_value};",
        f"    else if ({clock} !== 1'b1 && latched !== {open_value})",
        "      latched = 1'bx;",
        "",
        f"  assign {output} = {verilog(cell.pins[output].get('state_function', clock + ' & ' + state), names)};",
    ]
    return header(cell, inputs, outputs, body) + ["endmodule"]


def sequential(cell, inputs, outputs):
    kind, variables, attributes = cell.state
    names = {pin: pin for pin in inputs}
    names[variables[0]] = "state"
    if len(variables) > 1:
        names[variables[1]] = "(~state)"
    both = {"L": "1'b0", "H": "1'b1", "N": "state", "T": "(~state)"}.get(
        attributes.get("clear_preset_var1", "X"), "1'bx")
    clear = verilog(attributes["clear"], names) if "clear" in attributes else "1'b0"
    preset = verilog(attributes["preset"], names) if "preset" in attributes else "1'b0"
    if kind == "ff":
        trigger = verilog(attributes["clocked_on"], names)
        data = verilog(attributes["next_state"], names)
    else:
        trigger = verilog(attributes["enable"], names)
        data = verilog(attributes["data_in"], names)
    asynchronous = "clear" in attributes or "preset" in attributes
    body = [
        "  reg  state;",
        "  reg  trigger_last;",
    ]
    if trigger != "CLK":
        body.append(f"  wire trigger = {trigger};")
    else:
        trigger = "CLK"
    if kind == "latch":
        body.append(f"  wire data = {data};")
        data = "data"
    if asynchronous:
        body += [f"  wire clear  = {clear};", f"  wire preset = {preset};"]
    body += ["", "  initial trigger_last = 1'bx;", ""]

    # An unknown clock edge or asynchronous control keeps the state only when
    # it could not change it, as the usual gate-level primitives do. The next
    # state is computed only at an edge, to keep the simulation quick.
    events = [trigger] + (["data"] if kind == "latch" else []) + (["clear", "preset"] if asynchronous else [])
    body.append(f"  always @({' or '.join(events)}) begin")
    branch = "if"
    if asynchronous:
        body += [
            "    if (clear === 1'b1 && preset === 1'b1)",
            f"      state <= #1 {both};",
            "    else if (clear === 1'b1)",
            "      state <= #1 1'b0;",
            "    else if (preset === 1'b1)",
            "      state <= #1 1'b1;",
            "    else if ((clear !== 1'b0 && state !== 1'b0) || (preset !== 1'b0 && state !== 1'b1))",
            "      state <= #1 1'bx;",
        ]
        branch = "else if"
    if kind == "ff":
        body += [
            f"    {branch} (trigger_last === 1'b0 && {trigger} === 1'b1)",
            f"      state <= #1 {data};",
            f"    else if ((trigger_last === 1'b0 && {trigger} !== 1'b0) || (trigger_last !== 1'b1 && {trigger} === 1'b1))",
            f"      state <= #1 (state === {data}) ? state : 1'bx;",
        ]
    else:
        body += [
            f"    {branch} ({trigger} === 1'b1)",
            f"      state <= #1 {data};",
            f"    else if ({trigger} !== 1'b0)",
            f"      state <= #1 (state === {data}) ? state : 1'bx;",
        ]
    body += [f"    trigger_last = {trigger};", "  end"]
    body.append("")
    for pin in outputs:
        function = cell.pins[pin].get("function")
        if function is None:
            raise CellError(f"{cell.name}: output {pin} has no function")
        body.append(f"  assign {pin} = {verilog(function, names)};")
    return header(cell, inputs, outputs, body) + ["endmodule"]


def model(cell):
    inputs, outputs = ports(cell)
    if "clock_gating_integrated_cell" in cell.attributes:
        return clock_gate(cell, inputs, outputs)
    if cell.state is not None:
        return sequential(cell, inputs, outputs)
    if cell.statetable:
        raise CellError(f"{cell.name}: state table without a known cell type")
    return combinational(cell, inputs, outputs)


# ----------------------------------------------------------------------------
# Netlist cell use
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", re.M)


def cell_use(netlists, provided):
    """Cell types that the netlists instantiate, and those with no pins at all."""
    used = {}
    defined = set(provided)
    texts = []
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        texts.append(text)
        defined.update(MODULE.findall(text))
    for text in texts:
        for match in INSTANCE.finditer(text):
            kind = match.group(1)
            if kind in KEYWORDS or kind in defined:
                continue
            used.setdefault(kind, [0, 0])
            used[kind][0] += 1
        for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*\)\s*;", text, re.M):
            if match.group(1) in used:
                used[match.group(1)][1] += 1
    return used


def module_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(MODULE.findall(handle.read()))
    return names


def write_models(netlists, provided_files, output):
    """Write the models that the netlists need; return the Liberty cells used."""
    used = cell_use(netlists, module_names(provided_files))
    cells = read_cells(set(used))
    lines = [
        "// " + "=" * 76,
        "// " + os.path.basename(output) + " : cell models written by scripts/gate_cells.py",
        "// " + "=" * 76,
        "`timescale 1ps/1ps",
        "",
    ]
    missing = []
    for kind in sorted(used):
        if kind in cells:
            lines += model(cells[kind]) + [""]
        elif used[kind][0] == used[kind][1]:
            lines += [f"module {kind};", "endmodule", ""]
        else:
            missing.append(kind)
    if missing:
        raise CellError("no Liberty model for " + ", ".join(missing))
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--provided", nargs="*", default=[], help="model files of macros")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        cells = write_models(arguments.netlists, arguments.provided, arguments.out)
    except (CellError, OSError, KeyError) as error:
        print(f"gate_cells: {error}", file=sys.stderr)
        return 1
    print(f"gate_cells: {len(cells)} cell models in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
