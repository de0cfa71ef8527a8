#!/usr/bin/env bash
# ============================================================================
# scan_shift_faults.sh : scan shift check against a miswired netlist
# ============================================================================
# Usage: scripts/scan_shift_faults.sh NETLIST CHAIN_FILE OUT
# Exits 0 only when scan_shift.py rejects the netlist with two scan inputs
# swapped between chains 3 and 7.
set -euo pipefail

netlist=$1
chains=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"

# Two flops in the middle of chains 3 and 7, named as in the netlist
first=$(awk '$1 == 3 && $2 == 500 { gsub(/\\/, "", $3); print $3 }' "$chains")
second=$(awk '$1 == 7 && $2 == 500 { gsub(/\\/, "", $3); print $3 }' "$chains")
if [[ -z $first || -z $second ]]; then
  echo "FAULT FAIL chain file $chains has no position 500 in chains 3 and 7"
  exit 1
fi

# Swap their SI nets
swapped=$out/swapped_si.v
awk -v first="\\$first" -v second="\\$second" '
  function owner(line) {
    if (index(line, " " first " ")) return first
    if (index(line, " " second " ")) return second
    return ""
  }
  FNR == 1 { pass++ }
  {
    if ($0 ~ /^ *[A-Za-z0-9_]+ \\/) current = owner($0)
    if (current != "" && match($0, /\.SI\([^)]*\)/)) {
      if (pass == 1) net[current] = substr($0, RSTART, RLENGTH)
      else if (current == first) sub(/\.SI\([^)]*\)/, net[second])
      else sub(/\.SI\([^)]*\)/, net[first])
    }
    if ($0 ~ /;[ \t]*$/) current = ""
    if (pass == 2) print
  }
  END {
    if (!(first in net) || !(second in net) || net[first] == net[second]) exit 1
  }
' "$netlist" "$netlist" > "$swapped" || { echo "FAULT FAIL could not swap the SI nets of $first and $second"; exit 1; }
echo "FAULT swapped the SI nets of $first and $second in $swapped"
diff "$netlist" "$swapped" | grep '^[<>]' | sed 's/^/FAULT diff /' || true

# The check must fail, on the trace and in simulation
set +e
python3 "$here/scan_shift.py" --netlist "$swapped" --chains "$chains" --out "$out/run" > "$out/run.log" 2>&1
status=$?
set -e
grep -E 'FAIL' "$out/run.log" | head -12 || true
if [[ $status -ne 0 ]] && grep -q '^SCAN FAIL structure: chain 3' "$out/run.log" \
   && grep -q '^SCAN chain 3 FAIL' "$out/run.log" && grep -q '^SCAN chain 7 FAIL' "$out/run.log"; then
  echo "FAULT PASS scan_shift.py rejected the swapped netlist (exit $status)"
  exit 0
fi
echo "FAULT FAIL scan_shift.py did not reject the swapped netlist (exit $status)"
exit 1
