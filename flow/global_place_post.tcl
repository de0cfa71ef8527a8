# ============================================================================
# global_place_post.tcl : after global placement, scan chains and constants
# ============================================================================
# The scan chains are stitched on the placed flops first, since stitching
# removes the tie cells that held the scan outputs low.
source $::env(CAU_FLOW)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# The floorplan step gives each tie cell one load, but global placement's
# buffer removal then joins the nets that buffers had kept apart: in r16,
# 47 tie nets had more than three loads, up to 65 across the attribute
# store's banks, and after routing their pins passed the 320 ps slew limit.
# Each load gets its own tie cell again, placed beside it.
# The platform's tie cells in the base Vt, as the floorplan step uses them;
# its tie variables are not kept for the placement step.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set lib_cell [lindex [get_lib_cells $cell] 0]
  if {$lib_cell eq ""} {
    error "global_place_post: no tie cell $cell"
  }
  set library [get_name [get_property $lib_cell library]]
  log_cmd repair_tie_fanout -separation 0 $library/$cell/$port
}

set shared 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 2} {
      incr shared
    }
  }
}
if {$shared} {
  error "global_place_post: $shared tie cells still drive more than one load"
}
utl::info FLW 917 "Tie cells drive one load each."
