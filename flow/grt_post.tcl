# ============================================================================
# grt_post.tcl : reports on global-route parasitics
# ============================================================================
source $::env(CAU_FLOW)/plan.tcl
set ::cau_stage grt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
estimate_parasitics -global_routing
source $::env(CAU_FLOW)/stage_reports.tcl
report_clock_skew -digits 1 > $::env(CAU_BUILD)/grt/clock_skew.txt
