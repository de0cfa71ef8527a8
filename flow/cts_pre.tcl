# ============================================================================
# cts_pre.tcl : clock wire model before the tree is built
# ============================================================================

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------
# The platform estimates every wire at about 51 ohm/um, while the tree is
# routed mostly on M5 (19 ohm/um). Estimating clock nets on M5 keeps the
# builder from over-buffering the long east-west runs of this outline.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# The fences steer global placement only. Clock buffers join no group, so a
# buffer that the builder drops inside a fence could not be legalized
# (DPL-0036). Every cell keeps its place; only the groups and regions go.
set block [ord::get_db_block]
set dissolved 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  incr dissolved
}
utl::info FLW 910 "Dissolved $dissolved placement fences before the tree."

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Left open here and hung on the register tree after it is built, with an
# early offset for the SRAM input hold
source $::env(CAU_FLOW)/sram_clock.tcl
cau_sram_clock_detach
