#!/usr/bin/env bash
# ============================================================================
# reset_xcheck_faults.sh : reset X check against missing resets
# ============================================================================
# Usage: scripts/reset_xcheck_faults.sh NETLIST OUT
# Exits 0 only when reset_xcheck.py fails with the core reset left high, with
# the fabric reset left high, and on a copy of the netlist whose reset
# synchronizer ignores core_rst_n.
set -euo pipefail

netlist=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
missed=0

expect_failure() {
  local name=$1
  shift
  set +e
  python3 "$here/reset_xcheck.py" --out "$out/$name" "$@" > "$out/$name.log" 2>&1
  local status=$?
  set -e
  grep -E 'FAIL' "$out/$name.log" | grep -E 'after reset|unknown samples' | head -4 || true
  if [[ $status -ne 0 ]] && grep -q 'after reset' "$out/$name.log"; then
    echo "FAULT PASS $name: rejected (exit $status)"
  else
    echo "FAULT FAIL $name: not rejected (exit $status)"
    missed=1
  fi
}

expect_failure omit_core --netlist "$netlist" --omit-reset core
expect_failure omit_fabric --netlist "$netlist" --omit-reset fabric

# Tie the asynchronous reset pins of the synchronizer flops high
cut=$out/reset_cut.v
sed -E "s/\.RESETN\([^)]*\)/.RESETN(1'b1)/" "$netlist" > "$cut"
if [[ $(grep -c "RESETN(1'b1)" "$cut") -lt 2 ]]; then
  echo "FAULT FAIL no reset synchronizer pin found to cut in $netlist"
  exit 1
fi
echo "FAULT tied $(grep -c "RESETN(1'b1)" "$cut") RESETN pins high in $cut"
expect_failure reset_cut --netlist "$cut"

exit $missed
