#!/bin/bash
# ============================================================================
# view_check_bad.sh : view check on two damaged views
# ============================================================================
# Usage: scripts/view_check_bad.sh VIEWS OUT
# The view check must fail with exit code 1 on two copies of the fast view:
# one whose clock tree paths are moved 8.4 ps later, as the clock port's
# driving cell moved them in the views of run r25, and one without the hold
# arcs of scan_en, as the flow's constraints wrote it, where the check must
# report those arcs missing.
set -u
views=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)

# Both copies share the database, parasitics and constraints
setup() {
  rm -rf "$1"
  mkdir -p "$1"
  for file in final.odb cau_fast.spef cau_scan.sdc; do
    ln -s "$(realpath "$views/$file")" "$1/$file" || exit 1
  done
}

check() {
  CAU_VIEWS=$1 CAU_VIEW_CORNER=fast openroad -threads 4 -no_splash -exit "$root/scripts/view_check.tcl" > "$1/view_check.log" 2>&1
  local status=$?
  tail -n 3 "$1/view_check.log"
  return $status
}

status=0

# ----------------------------------------------------------------------------
# Clock tree paths, moved
# ----------------------------------------------------------------------------
setup "$out/moved"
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
' "$views/cau_fast.lib" > "$out/moved/cau_fast.lib" || { echo "view_check_bad: no clock tree path to move: FAIL"; exit 1; }

check "$out/moved"
code=$?
if [ $code -eq 1 ]; then
  echo "view_check_bad: the check failed on the moved clock tree paths, as it must: PASS"
else
  echo "view_check_bad: the check gave exit code $code on the moved clock tree paths: FAIL"
  status=1
fi

# ----------------------------------------------------------------------------
# scan_en without hold arcs
# ----------------------------------------------------------------------------
# Each timing group of pin scan_en is held back until its end and dropped
# if it is a hold check
setup "$out/no_scan_en_hold"
awk '
  /^ *pin\("/ { inside = ($0 ~ /pin\("scan_en"\)/) }
  inside && /^ *timing\(\) *\{/ { group = $0 "\n"; depth = 1; next }
  depth > 0 {
    group = group $0 "\n"
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) {
      if (group ~ /timing_type : hold_/) dropped++
      else printf "%s", group
    }
    next
  }
  { print }
  END { if (dropped < 1) exit 1 }
' "$views/cau_fast.lib" > "$out/no_scan_en_hold/cau_fast.lib" || { echo "view_check_bad: no scan_en hold arc to remove: FAIL"; exit 1; }

check "$out/no_scan_en_hold"
code=$?
if [ $code -eq 1 ] && grep -q "^view_check fast  scan_en:.* hold .*FAIL missing" "$out/no_scan_en_hold/view_check.log"; then
  echo "view_check_bad: the check failed on the missing scan_en hold arcs, as it must: PASS"
else
  echo "view_check_bad: the check gave exit code $code and did not report the scan_en hold arcs missing: FAIL"
  status=1
fi
exit $status
