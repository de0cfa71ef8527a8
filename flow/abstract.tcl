# ============================================================================
# abstract.tcl : timing view of one corner and the abstract LEF
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Mode scan constraints without port drive
# ----------------------------------------------------------------------------
# The view carries mode scan, as written for the hand-off, because it is the
# one sign-off mode that leaves scan_en free, so a top checks setup and hold
# on scan_en. The functional inputs get the same arcs as in mode func, since
# the view holds no port budget or derate, and the scan_in arcs are larger
# than func's, where scan_en at 0 cuts the scan paths. A top in mode func
# holds scan_en at 0.
#
# write_timing_model counts a port's driving cell into every arc of the
# view, the clock port's too, so that a top would read hold at the block's
# ports about 25 ps better than flat timing. The view is therefore written
# without set_driving_cell, and the top's own cells drive the ports.
set source [open $::env(CAU_VIEW_SDC)]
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
  error "abstract: no set_driving_cell in $::env(CAU_VIEW_SDC), so the constraints are not the mode's"
}
utl::info FLW 970 "Views written from [file tail $::env(CAU_VIEW_SDC)] without its $dropped driving cells."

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
