# ============================================================================
# route.tcl : detailed routing of the changed nets, fill
# ============================================================================
source $::env(CAU_ROOT)/eco/procs.tcl
source $::env(CAU_FLOW)/incremental.tcl
source $::env(CAU_FLOW)/incremental_route.tcl

eco_load $::env(RESULTS_DIR)/eco_1_edit.odb

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The base's database was written before any extraction, so it holds the
# router's patches, and only the changed nets and the nets beside or over
# the changed cells are routed; every other net keeps its wires. Run r17
# routed every net again (about an hour, 31 GB), which drew the scan-enable
# nets of the return registers anew and left 32 of their pins over the slew
# limit.
cau_release_around $::env(RESULTS_DIR)/eco_cells.txt 0.3
cau_route_changed $::env(REPORTS_DIR)/eco_route_drc.rpt $::env(RESULTS_DIR)/eco_maze.log 3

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
