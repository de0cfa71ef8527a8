#!/bin/bash
# ============================================================================
# view_check_bad.sh : view check on a view with a driven clock port
# ============================================================================
# Usage: scripts/view_check_bad.sh VIEWS OUT
# The fast view's clock tree paths are moved 8.4 ps later, as the clock
# port's driving cell moved them in the views of run r25. The view check
# must fail on that copy with exit code 1.
set -u
views=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)

rm -rf "$out"
mkdir -p "$out"
for file in final.odb cau_fast.spef cau.sdc; do
  ln -s "$(realpath "$views/$file")" "$out/$file" || exit 1
done

# Clock tree path values, moved
awk '
  /timing\(\)/ { tree = 0 }
  /timing_type : (min|max)_clock_tree_path;/ { tree = 1 }
  tree && /values\("[0-9.]+"\)/ {
    match($0, /[0-9.]+/)
    value = substr($0, RSTART, RLENGTH) + 8.4
    sub(/[0-9.]+/, sprintf("%.5f", value))
    moved++
  }
  { print }
  END { if (moved < 4) exit 1 }
' "$views/cau_fast.lib" > "$out/cau_fast.lib" || { echo "view_check_bad: no clock tree path to move"; exit 1; }

CAU_VIEWS=$out CAU_VIEW_CORNER=fast openroad -threads 4 -no_splash -exit "$root/scripts/view_check.tcl"
status=$?
if [ $status -eq 1 ]; then
  echo "view_check_bad: the check failed on the moved clock tree paths, as it must: PASS"
  exit 0
fi
echo "view_check_bad: the check gave exit code $status on the moved clock tree paths: FAIL"
exit 1
