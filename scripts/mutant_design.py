#!/usr/bin/env python3
# ============================================================================
# mutant_design.py : design list without the runs listed as failing
# ============================================================================
"""Write a copy of design.json whose bench leaves out every run that
signoff/pending lists as a failing bench item, for the mutant check, which
needs every run to pass with no mutant on."""
import json
import sys

design_path, pending_path, out_path = sys.argv[1:4]

failing = set()
with open(pending_path) as pending:
    for line in pending:
        key = line.split()[0] if line.strip() else ""
        prefix = "cau:bench:run/"
        if key.startswith(prefix):
            failing.add(key[len(prefix):])

with open(design_path) as source:
    design = json.load(source)

kept = []
for plusargs in design["bench"]["plusargs"]:
    name = ",".join(word.lstrip("+") for word in plusargs.split())
    if name not in failing:
        kept.append(plusargs)

left_out = len(design["bench"]["plusargs"]) - len(kept)
if left_out != len(failing):
    sys.exit(f"mutant_design: {len(failing)} failing runs listed, {left_out} found in the bench")

design["bench"]["plusargs"] = kept
with open(out_path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"mutant_design: left out {sorted(failing)}")
