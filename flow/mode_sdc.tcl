# ============================================================================
# mode_sdc.tcl : constraints of one mode, resolved on the routed block
# ============================================================================
# The mode's SDC counts port budgets from the mean register arrival, so it
# is read on the built tree and written out with its reference pins
# resolved, for a top that does not source the project's procedures
source $::env(SCRIPTS_DIR)/load.tcl

# The mode file is read alone, never over 6_final.sdc, whose scan_en
# exceptions belong to the flow. load_design reads its SDC from the results.
set mode_file 6_mode_[file tail $::env(CAU_MODE_SDC)]
file copy -force $::env(CAU_MODE_SDC) $::env(RESULTS_DIR)/$mode_file
set ::clock_tree_built 1
load_design 6_final.odb $mode_file

set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(CAU_MODE_OUT)
