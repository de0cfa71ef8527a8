# ============================================================================
# grt_post.tcl : repair on global-route parasitics, then reports
# ============================================================================
source $::env(CAU_FLOW)/plan.tcl
set ::cau_stage grt

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Each endpoint gets at most ten passes: without a bound, one clock-gate
# enable took 1,500 iterations on r13's database. Gate cloning is left out,
# since it would also clone the tree's clock gates. A second round mends
# what legalization undoes: in r14's trial t3, hold buffers at SRAM pins
# moved up to 32 um away and one drove 34.9 fF at 289 ps of slew, which took
# setup from +4.7 to -187.7 ps. The flow keeps its setup margin of 20 ps up
# to routing.
proc cau_grt_repair {round} {
  set setup_margin 20
  set hold_margin  5
  repair_design -verbose
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 \
    -skip_gate_cloning -verbose
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_passes 10 -verbose} message]} {
    utl::warn FLW 914 "Hold repair stopped: $message"
  }
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

  # A buffer that repair_design drops over a macro can lie more than the
  # default 27 um from a free row (DPL-0036 in run r15)
  global_route -start_incremental
  cau_adopt_strays
  detailed_placement -max_displacement {200 80}
  global_route -end_incremental
  utl::info FLW 915 "Placement violations after repair round $round: [check_placement -verbose]."
  estimate_parasitics -global_routing
}

cau_grt_repair 1
cau_grt_repair 2

# ----------------------------------------------------------------------------
# Threshold swaps after the last legalization
# ----------------------------------------------------------------------------
# In run r15 the second round's legalization left -32.6 ps. A swap between
# threshold flavours keeps the cell's outline, so it needs no legalization
# and holds what it gains.
repair_timing -setup -sequence vt_swap -setup_margin 20 -max_passes 10 -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source $::env(CAU_FLOW)/stage_reports.tcl
report_clock_skew -digits 1 > $::env(CAU_BUILD)/grt/clock_skew.txt
