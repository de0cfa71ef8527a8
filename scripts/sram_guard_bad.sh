#!/bin/bash
# ============================================================================
# sram_guard_bad.sh : SRAM guard check on constraints without it
# ============================================================================
# Usage: scripts/sram_guard_bad.sh DESIGN OUT
# The common constraints lose their -cell_check derates, as before the guard
# band reached the SRAM checks. The guard check must fail on that copy with
# exit code 1 in both modes. DESIGN is a netlist (.v) or a database (.odb).
set -u
design=$(realpath "$1")
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
tool=sta
[[ $design == *.odb ]] && tool=openroad

rm -rf "$out"
mkdir -p "$out/constraints"
cp "$root/constraints/func.sdc" "$root/constraints/scan.sdc" "$out/constraints/" || exit 1
grep -v -- "-cell_check" "$root/constraints/cau_common.sdc" > "$out/constraints/cau_common.sdc"
removed=$(grep -c -- "-cell_check" "$root/constraints/cau_common.sdc")
if [ "$removed" -ne 2 ]; then
  echo "sram_guard_bad: $removed -cell_check lines in cau_common.sdc, 2 expected: FAIL"
  exit 1
fi

# Each mode must fail on the copy
status=0
cd "$out"
for mode in func scan; do
  CAU_GUARD_DESIGN=$design CAU_GUARD_SDC=constraints/$mode.sdc \
    $tool -no_splash -exit "$root/scripts/sram_guard.tcl" > "sram_guard_$mode.log" 2>&1
  code=$?
  tail -n 1 "sram_guard_$mode.log"
  if [ $code -eq 1 ]; then
    echo "sram_guard_bad: mode $mode failed without the check derates, as it must: PASS"
  else
    echo "sram_guard_bad: mode $mode gave exit code $code without the check derates: FAIL"
    status=1
  fi
done
exit $status
