#!/bin/bash
# ============================================================================
# reset_ready_bad.sh : reset-to-ready check on ready flops without a clear
# ============================================================================
# Usage: scripts/reset_ready_bad.sh VIEWS OUT
# The two ready flops get their clear tied inactive, as a synchronous reset
# leaves them, so the assertion of core_rst_n no longer reaches the ready
# ports. The check must fail on that copy with exit code 2.
set -u
views=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)

rm -rf "$out"
mkdir -p "$out"
ln -s "$(realpath "$views/cau_slow.spef")" "$out/cau_slow.spef" || exit 1

openroad -no_init -no_splash -threads 1 -exit <(cat <<TCL
read_db $views/final.odb
set cut 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match DFFASRHQN* [[\$inst getMaster] getName]]} { continue }
  if {![string match {*_ready\$*} [\$inst getName]]} { continue }
  set reset [\$inst findITerm RESETN]
  set high [[\$inst findITerm SETN] getNet]
  \$reset disconnect
  \$reset connect \$high
  incr cut
}
if {\$cut != 2} { error "found \$cut ready flops, not 2" }
write_db $out/final.odb
TCL
) > "$out/cut.log" 2>&1 || { echo "reset_ready_bad: could not tie the ready flops' clears"; exit 1; }

CAU_RESET_DB=$out/final.odb openroad -threads 4 -no_splash -exit "$root/scripts/reset_ready.tcl"
status=$?
if [ $status -eq 2 ]; then
  echo "reset_ready_bad: the check failed on ready flops without a clear, as it must: PASS"
  exit 0
fi
echo "reset_ready_bad: the check gave exit code $status on ready flops without a clear: FAIL"
exit 1
