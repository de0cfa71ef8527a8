# ============================================================================
# slew_bad_input.tcl : a views database with one clock tap made weak, on
#                      which scripts/clock_report.tcl must fail its slew aim
# ============================================================================
# Run from the project's root:
#   CAU_DB=build/cau/final.odb CAU_OUT=/tmp/slew_bad \
#     openroad -no_init -no_splash -exit runs/r26/slew_bad_input.tcl
#   CAU_CLOCK_DB=/tmp/slew_bad/final.odb openroad -threads 4 -no_splash -exit \
#     scripts/clock_report.tcl
# The tap core_clk_tap_4_3, which drives six clock gates, becomes a BUFx2 in
# place; the wires stay as routed, and the copy takes the views' SPEF by a
# link beside it. Exits 2 on a missing database, tap or master.

proc give_up {message} {
  puts stderr "slew_bad_input: $message"
  exit 2
}
foreach name {CAU_DB CAU_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "set $name"
  }
}
if {![file readable $::env(CAU_DB)]} {
  give_up "database $::env(CAU_DB) can't be read"
}
read_db $::env(CAU_DB)
set inst [[ord::get_db_block] findInst core_clk_tap_4_3]
if {$inst eq "NULL"} {
  give_up "no instance core_clk_tap_4_3"
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
if {$master eq "NULL"} {
  give_up "no master BUFx2_ASAP7_75t_SL"
}
puts "slew_bad_input: core_clk_tap_4_3 [[$inst getMaster] getName] -> BUFx2_ASAP7_75t_SL"
$inst swapMaster $master
file mkdir $::env(CAU_OUT)
write_db $::env(CAU_OUT)/final.odb
set spef [file normalize [file join [file dirname $::env(CAU_DB)] cau_slow.spef]]
file delete $::env(CAU_OUT)/cau_slow.spef
file link -symbolic $::env(CAU_OUT)/cau_slow.spef $spef
