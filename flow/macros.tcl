# ============================================================================
# macros.tcl : cau macro placement by role
# ============================================================================
source $::env(CAU_FLOW)/plan.tcl

set plan [cau_plan]

# Banks, in the order of their index in the attribute store
set banks [cau_insts_of fakeram_256x64]
set banks [lsort -command {apply {{a b} {
  regexp {\[(\d+)\]} [cau_name $a] -> index_a
  regexp {\[(\d+)\]} [cau_name $b] -> index_b
  expr {$index_a - $index_b}
}}} $banks]

# The matrix macro for row 2 leaves the upper half of its read port open
proc open_outputs {inst} {
  set open 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
  return $open
}

set matrix {}
set ray {}
foreach inst [cau_insts_of fakeram7_64x256] {
  if {[cau_under $inst [cau_unit_prefixes cau_pending]]} {
    lappend ray $inst
  } elseif {[cau_under $inst [cau_unit_prefixes cau_matrix_cache]]} {
    lappend matrix $inst
  }
}
if {[llength $matrix] != 2 || [llength $ray] != 1 || [llength $banks] != 8} {
  error "macros: expected 2 matrix macros, 1 ray store and 8 banks"
}
set matrix [lsort -command {apply {{a b} {expr {[open_outputs $b] - [open_outputs $a]}}}} $matrix]

set role [dict create \
  matrix_row_2   [lindex $matrix 0] \
  matrix_rows_01 [lindex $matrix 1] \
  ray_store      [lindex $ray 0] \
  tag_array      [lindex [cau_insts_of fakeram7_64x28] 0]]
for {set index 0} {$index < 8} {incr index} {
  dict set role bank_$index [lindex $banks $index]
}

foreach slot [dict get $plan macros] {
  set inst [dict get $role [dict get $slot role]]
  if {[[$inst getMaster] getName] ne [dict get $slot master]} {
    error "macros: [$inst getName] is no [dict get $slot master]"
  }
  place_macro -macro_name [$inst getName] \
    -location [list [dict get $slot x] [dict get $slot y]] \
    -orientation [dict get $slot orient]
  utl::info FLW 902 "[dict get $slot role]: [$inst getName] at [dict get $slot x] [dict get $slot y] [dict get $slot orient]"
}

# The tie cells that repair_tie_fanout placed before the macros existed are
# handed back to the placer
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED" &&
      [string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}
