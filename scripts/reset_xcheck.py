#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py : four-state reset simulation of a netlist
# ============================================================================
"""Reset a cau netlist in Icarus and fail on any unknown control output.

Exits non-zero on any fault, and on anything that it cannot read or run.
"""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_cells  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
MACRO_MODELS = [os.path.join(ROOT, "rtl", "macro_models", name)
                for name in ("fakeram_256x64.sv", "fakeram7_64x256.sv", "fakeram7_64x28.sv")]
BENCH = os.path.join(ROOT, "tests", "gate", "reset_xcheck_tb.sv")
SIM_TIMEOUT = 600


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="synthesized, placed or routed netlist")
    parser.add_argument("--out", required=True, help="work folder under build/")
    parser.add_argument("--omit-reset", choices=("core", "fabric"),
                        help="leave one reset high, to show that the check fails")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    models = os.path.join(out, "cells.v")
    try:
        gate_cells.write_models([arguments.netlist], MACRO_MODELS, models)
    except (gate_cells.CellError, OSError, KeyError) as error:
        print(f"XCHECK FAIL cannot build cell models: {error}")
        return 1

    binary = os.path.join(out, "reset_xcheck.vvp")
    with open(os.path.join(out, "compile.log"), "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "reset_xcheck_tb",
                                 "-I", os.path.dirname(BENCH),
                                 models, os.path.abspath(arguments.netlist), *MACRO_MODELS, BENCH],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"XCHECK FAIL iverilog exited with {result.returncode}, see {out}/compile.log")
        return 1

    plusargs = [f"+omit_{arguments.omit_reset}_reset"] if arguments.omit_reset else []
    log_path = os.path.join(out, "simulation.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["vvp", "-n", binary, *plusargs], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT, cwd=out)
    except subprocess.TimeoutExpired:
        print(f"XCHECK FAIL simulation timed out after {SIM_TIMEOUT} s")
        return 1
    with open(log_path) as handle:
        lines = [line.rstrip() for line in handle]
    for line in lines:
        if line.startswith("XCHECK"):
            print(line)
    if result.returncode != 0:
        print(f"XCHECK FAIL vvp exited with {result.returncode}")
        return 1
    if "XCHECK PASS" not in lines or any("FAIL" in line for line in lines):
        if not any(line.startswith("XCHECK FAIL") for line in lines):
            print(f"XCHECK FAIL simulation ended without a verdict, see {log_path}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
