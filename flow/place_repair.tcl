# ============================================================================
# place_repair.tcl : setup repair at placement, then reports and views
# ============================================================================
source $::env(CAU_FLOW)/plan.tcl

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Hold is repaired once the clock tree exists; here only setup is repaired,
# against the real clocks and the flow constraints.
estimate_parasitics -placement
repair_timing_helper -setup

# SLVT only where setup needs it: cells on paths with slack to spare go back
# to a slower flavour or size. ORFS clears SETUP_SLACK_MARGIN in this step,
# so the margin is set here.
set setup_margin 20
repair_timing -recover_power 100 -setup_margin $setup_margin

cau_adopt_strays
detailed_placement
optimize_mirroring
utl::info FLW 907 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and views
# ----------------------------------------------------------------------------
source $::env(CAU_FLOW)/place_reports.tcl
write_def $::env(CAU_BUILD)/place/cau_placed.def
