# ============================================================================
# place_repair.tcl : setup repair at placement, then reports and views
# ============================================================================
source $::env(CAU_FLOW)/plan.tcl

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Hold is repaired once the clock tree exists; here only setup is repaired,
# against the real clocks and the flow constraints. The margin is the flow's
# SETUP_SLACK_MARGIN, which ORFS clears in this step, so it is set here.
set setup_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(TNS_END_PERCENT) -verbose

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# SLVT is kept only where setup needs it, within 25% of the cells. The SLVT
# cells with the most slack go back to LVT, down to 24%, and setup is then
# repaired again without Vt swaps. repair_timing -recover_power would do the
# same, but ran over 20 minutes without finishing one step at this size.
set vt_share       0.24
set vt_slack_floor 60.0

set cells {}
set fast {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL $master]} {
    lappend fast $inst
  }
}
set excess [expr {[llength $fast] - int($vt_share * [llength $cells])}]

set ranked {}
foreach inst $fast {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin]} {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
    }
  }
  lappend ranked [list $inst $slack]
}

set slowed 0
foreach entry [lsort -real -decreasing -index 1 $ranked] {
  lassign $entry inst slack
  if {$slowed >= $excess || $slack < $vt_slack_floor} {
    break
  }
  set slower [string range [[$inst getMaster] getName] 0 end-2]L
  if {[llength [get_lib_cells -quiet */$slower]]} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$slower] 0]
    incr slowed
  }
}
utl::info FLW 909 "Moved $slowed of [llength $fast] SLVT cells to LVT ([llength $cells] cells)."

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(TNS_END_PERCENT) \
  -skip_vt_swap -skip_crit_vt_swap

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
cau_adopt_strays
detailed_placement
optimize_mirroring
utl::info FLW 918 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and views
# ----------------------------------------------------------------------------
source $::env(CAU_FLOW)/stage_reports.tcl
write_def $::env(CAU_BUILD)/place/cau_placed.def
