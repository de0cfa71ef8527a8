# ============================================================================
# regions.tcl : placement regions for the large units
# ============================================================================
source $::env(CAU_FLOW)/plan.tcl

set block [ord::get_db_block]

foreach plan_region [dict get [cau_plan] regions] {
  if {![dict get $plan_region fence]} {
    continue
  }
  set name     [dict get $plan_region name]
  set prefixes [dict get $plan_region prefixes]

  set region [odb::dbRegion_create $block $name]
  foreach box [dict get $plan_region boxes] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [cau_dbu $x0] [cau_dbu $y0] [cau_dbu $x1] [cau_dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]

  set members 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[cau_under $inst $prefixes]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "regions: no instance matches region $name"
  }
  utl::info FLW 905 "Region $name holds $members instances of [join [dict get $plan_region units] {, }]."
}
