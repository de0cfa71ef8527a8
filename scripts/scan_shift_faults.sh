#!/usr/bin/env bash
# ============================================================================
# scan_shift_faults.sh : scan shift check against a miswired netlist
# ============================================================================
# Usage: scripts/scan_shift_faults.sh NETLIST CHAIN_FILE OUT
# Exits 0 only when scan_shift.py rejects both bad netlists: two scan inputs
# swapped between chains 3 and 7, and cand_ready's flop made a plain flop.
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

# Runs the check on a bad netlist into its own folder; returns its status
run_check() {
  local bad=$1 name=$2 status
  set +e
  python3 "$here/scan_shift.py" --netlist "$bad" --chains "$chains" --out "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  set -e
  grep -E 'FAIL' "$out/$name.log" | head -12 || true
  return $status
}

# The check must fail, on the trace and in simulation
verdict=0
status=0
run_check "$swapped" run || status=$?
if [[ $status -ne 0 ]] && grep -q '^SCAN FAIL structure: chain 3' "$out/run.log" \
   && grep -q '^SCAN chain 3 FAIL' "$out/run.log" && grep -q '^SCAN chain 7 FAIL' "$out/run.log"; then
  echo "FAULT PASS scan_shift.py rejected the swapped netlist (exit $status)"
else
  echo "FAULT FAIL scan_shift.py did not reject the swapped netlist (exit $status)"
  verdict=1
fi

# cand_ready's flop without its scan mux: only the reset synchronizer may
# stand outside the chains
plain=$out/plain_ready.v
python3 - "$netlist" "$plain" <<'PYTHON' || { echo "FAULT FAIL could not make cand_ready's flop a plain flop"; exit 1; }
import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r"(SDFH\w+)(\s+\\u_intake/cand_ready\S*\s*\()([^;]*)\);")
match = pattern.search(text)
if not match:
    sys.exit("no scan flop named u_intake/cand_ready")
pins = re.sub(r",?\s*\.(SE|SI)\([^)]*\)", "", match.group(3))
text = text[:match.start()] + "DFFHQNx1_ASAP7_75t_L" + match.group(2) + pins + ");" + text[match.end():]
open(sys.argv[2], "w").write(text)
PYTHON
echo "FAULT made cand_ready's flop a DFFHQNx1 without SE and SI in $plain"
diff "$netlist" "$plain" | grep '^[<>]' | sed 's/^/FAULT diff /' || true

status=0
run_check "$plain" plain || status=$?
if [[ $status -ne 0 ]] && grep -Eq 'flop u_intake/cand_ready\S* \(DFFHQNx1_ASAP7_75t_L\) is not a scan flop' "$out/plain.log"; then
  echo "FAULT PASS scan_shift.py rejected the unscanned ready flop (exit $status)"
else
  echo "FAULT FAIL scan_shift.py did not reject the unscanned ready flop (exit $status)"
  verdict=1
fi
exit $verdict
