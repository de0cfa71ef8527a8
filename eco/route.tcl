# ============================================================================
# route.tcl : detailed routing of the changed nets, fill
# ============================================================================
source $::env(CAU_ROOT)/eco/procs.tcl
source $::env(CAU_FLOW)/incremental.tcl

eco_load $::env(RESULTS_DIR)/eco_1_edit.odb

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# Every other net keeps the wires that the base revision's router drew; the
# nets of cells within 0.3 um of a changed cell and the nets with low wires
# over one are routed again with the changed nets
cau_release_around $::env(RESULTS_DIR)/eco_cells.txt 0.3
cau_route_changed $::env(REPORTS_DIR)/eco_route_drc.rpt $::env(RESULTS_DIR)/eco_maze.log 12 3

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
