# ============================================================================
# route.tcl : detailed routing of the changed nets, fill
# ============================================================================
source $::env(CAU_ROOT)/eco/procs.tcl
source $::env(CAU_FLOW)/incremental.tcl

eco_load $::env(RESULTS_DIR)/eco_1_edit.odb

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
cau_route_again $::env(REPORTS_DIR)/eco_route_drc.rpt $::env(RESULTS_DIR)/eco_maze.log

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "route: the ECO database has unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
