# ============================================================================
# route_repair.tcl : repair on extracted parasitics after detailed routing
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CAU_FLOW)/plan.tcl
source $::env(CAU_FLOW)/incremental.tcl
source $::env(CAU_FLOW)/hold_mend.tcl
set ::cau_stage repair

load_design 5_2_route.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(CAU_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------
# Each extraction is reported by path class to CAU_BUILD/repair/WHEN.txt
proc report_routed {when} {
  cau_extract $::env(RESULTS_DIR)/5_3_repair_$when.spef
  source $::env(CAU_FLOW)/stage_reports.tcl
  file rename -force $::env(CAU_BUILD)/repair/place_report.txt $::env(CAU_BUILD)/repair/$when.txt
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

file mkdir $::env(CAU_BUILD)/repair
report_routed before

cau_snapshot

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
# A swap between threshold flavours keeps the cell's outline and pins, so
# it needs no new wire and comes first. The incremental router must be
# started before any cell changes: a swap on the routed database without
# it stopped in GlobalRouter::addDirtyNet (signal 11, run r16).
source $::env(CAU_FLOW)/grt_pre.tcl
log_cmd global_route -start_incremental
# Rerouting the changed nets cost r16 8.2 ps of the setup that the repair
# reached on the routed parasitics, so the repair aims 15 ps over it
set setup_margin 15
set hold_margin  5
log_cmd repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -max_passes 10 -verbose

# ----------------------------------------------------------------------------
# Repair with new cells
# ----------------------------------------------------------------------------
# New and resized cells take placement estimates of their nets, and every
# other net keeps its extracted parasitics. Estimated from global routes, a
# net that the repair at global route had split could not be rebuilt
# (RSZ-0074 on u_matrix_cache/net21308, run r16).
log_cmd estimate_parasitics -placement
cau_read_spef $::env(RESULTS_DIR)/5_3_repair_before.spef
# Routing every net again after the repair changes wire lengths: r17 ended
# with 41 pins over the 320 ps slew limit at SS (worst 351.6 ps, 10% over)
# after a repair_design without margin had mended them on the first
# routing's parasitics, so slew and capacitance are repaired with 20% margin
foreach step {
  {repair_design -slew_margin 20 -cap_margin 20 -verbose}
  {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -skip_gate_cloning -verbose}
} {
  if {[catch {log_cmd {*}[subst $step]} message]} {
    utl::warn FLW 974 "[lindex $step 0] stopped: $message"
  }
}

cau_repair_hold $hold_margin $setup_margin {971 975}

# Cells that the global-route stage left overlapping are placed again too,
# and count as moved, so that their nets are routed again
set rewire [cau_cells_to_reroute $::env(REPORTS_DIR)/5_3_repair_changes.txt \
  $::env(RESULTS_DIR)/5_3_repair_all.txt $::env(RESULTS_DIR)/5_3_repair_cells.txt {976 973}]
cau_destroy_changed_wires $rewire {}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_repair_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
cau_route_again $::env(REPORTS_DIR)/5_3_repair_drc.rpt $::env(RESULTS_DIR)/5_3_repair_maze.log
check_antennas -report_file $::env(REPORTS_DIR)/5_3_repair_antennas.log
if {![design_is_routed]} {
  error "repair: the repaired database has unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written before the extraction below: extract_parasitics
# drops the router's patches, and run r17, which wrote it after, lost all
# but 1,038 of them (against 173,700 in the ECO revision's database, which
# was not extracted), so that the sign-off routing check found 22,414
# Min_Area markers on M2 at the bare via stacks
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# ----------------------------------------------------------------------------
# Parasitics after the repair
# ----------------------------------------------------------------------------
report_routed after
