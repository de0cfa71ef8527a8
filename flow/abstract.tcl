# ============================================================================
# abstract.tcl : timing view of one corner and the abstract LEF
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Constraints without port drive
# ----------------------------------------------------------------------------
# write_timing_model counts a port's driving cell into every arc of the
# view, the clock port's too, so that a top would read hold at the block's
# ports about 25 ps better than flat timing. The view is therefore written
# from the routed constraints without set_driving_cell, and the top's own
# cells drive the ports.
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set target [open $::env(RESULTS_DIR)/6_views.sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
if {!$dropped} {
  error "abstract: no set_driving_cell in 6_final.sdc, so the constraints are not the flow's"
}
utl::info FLW 970 "Views written without the $dropped driving cells of the routed constraints."

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The view would carry the source latency in every arc
set_clock_latency -source 0 [all_clocks]

foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
