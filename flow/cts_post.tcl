# ============================================================================
# cts_post.tcl : port budgets on the built tree, setup and hold repair
# ============================================================================
source $::env(CAU_FLOW)/plan.tcl
set ::cau_stage cts

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean register arrival, which only exists once
# the tree is built, so the project SDC is read again here. ORFS clears
# SDC_FILE in this step, hence the project's own name for it.
set ::clock_tree_built 1
source $::env(CAU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The chains are put in order of clock leaf net and arrival before any
# repair, so that slew, capacitance and setup repair see the scan wires of
# the new order. In run r13 the order came after setup repair, and at
# global route a QN that also drove a long new scan wire rose in 522.9 ps
# (core_clk -242.8 ps); in this order the same placement read -182.8 ps,
# with TNS -46,517 ps against -144,049 ps (run r13, section 6).
source $::env(CAU_FLOW)/scan_restitch.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# The clock-gate enables fan out to gates that the tree has now clocked
# early, and their setup time grows with the enable's slew
repair_design -verbose

# ----------------------------------------------------------------------------
# Setup, then hold
# ----------------------------------------------------------------------------
# Half of the placement margin is kept for routing
set setup_margin 10
set hold_margin  5
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose


# The hold buffers (HBxp67) are freed for hold repair alone: each covers
# more delay than a BUFx2, so fewer are needed
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
# The repair stops at its buffer limit (RSZ-0060) while shift paths still
# miss; what is left is reported and the flow goes on to routing
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose} message]} {
  utl::warn FLW 913 "Hold repair stopped: $message"
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
cau_adopt_strays
detailed_placement
optimize_mirroring
utl::info FLW 911 "Placement violations after the tree: [check_placement -verbose]."
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source $::env(CAU_FLOW)/stage_reports.tcl
report_clock_skew -digits 1 > $::env(CAU_BUILD)/cts/clock_skew.txt
report_clock_min_period > $::env(CAU_BUILD)/cts/clock_min_period.txt
