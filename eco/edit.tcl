# ============================================================================
# edit.tcl : return pins moved, port paths repaired
# ============================================================================
source $::env(CAU_ROOT)/eco/procs.tcl
source $::env(CAU_FLOW)/plan.tcl
source $::env(CAU_FLOW)/incremental.tcl

eco_load $::env(CAU_ECO_BASE)
cau_read_spef $::env(CAU_ECO_BASE_SPEF)
eco_port_report base

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
log_cmd remove_fillers

cau_snapshot

source $::env(CAU_FLOW)/grt_pre.tcl
log_cmd global_route -start_incremental

# Placement estimates under the base's SPEF, as in the routed repair, so
# that nets which the repair changes are estimated again. Estimating ahead
# of the incremental router stopped repair_design with EST-0104.
log_cmd estimate_parasitics -placement
cau_read_spef $::env(CAU_ECO_BASE_SPEF)

# ----------------------------------------------------------------------------
# Return pins
# ----------------------------------------------------------------------------
# The return bus keeps the base's order, which ran south to north along the
# west edge and now runs west to east along the south edge, so that its nets
# to the capture registers on the west edge do not cross. The span stays
# inside the memory port's fence.
set pin_layer  M5
set pin_width  0.024
set pin_length 0.20
set span_from  3.0
set span_to    23.0

set layer [[ord::get_db_tech] findLayer $pin_layer]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] track_origin track_count track_step

# Tracks under an M5 strap that reaches the south core edge are skipped, so
# that every pin has a straight way into the core
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && [$box yMin] <= [$core yMin]} {
        lappend straps [list [expr {[$box xMin] - $track_step}] [expr {[$box xMax] + $track_step}]]
      }
    }
  }
}

set free_tracks {}
for {set index 0} {$index < $track_count} {incr index} {
  set x [expr {$track_origin + $index * $track_step}]
  if {$x < $span_from * $dbu || $x > $span_to * $dbu} {
    continue
  }
  set blocked 0
  foreach strap $straps {
    lassign $strap x0 x1
    if {$x >= $x0 && $x <= $x1} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free_tracks $x
  }
}
set ports [llength $::eco_return_ports]
if {[llength $free_tracks] < $ports} {
  error "edit: [llength $free_tracks] free M5 tracks between $span_from and $span_to um, $ports return pins"
}

set step [expr {double([llength $free_tracks]) / $ports}]
set index 0
foreach port $::eco_return_ports {
  set x [lindex $free_tracks [expr {int(($index + 0.5) * $step)}]]
  incr index
  dict set pin_x $port $x
  set status [[lindex [[$block findBTerm $port] getBPins] 0] getPlacementStatus]
  place_pin -pin_name $port -layer $pin_layer -location [list [expr {double($x) / $dbu}] 0.0] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary
  foreach bpin [[$block findBTerm $port] getBPins] {
    $bpin setPlacementStatus $status
  }
}
utl::info FLW 981 "Moved $ports return pins to $pin_layer on the south edge, $span_from to $span_to um."

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# The first cell behind each return pin follows the pin into the south-west
# corner, so that the port keeps a short net
set moved {}
foreach port $::eco_return_ports {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $inst setLocation [dict get $pin_x $port] [$core yMin]
    $inst setPlacementStatus PLACED
    lappend moved [$inst getName]
  }
}
utl::info FLW 982 "Moved [llength $moved] port buffers behind the return pins."

# The nets of the moved pins and buffers are estimated from placement: with
# the base's SPEF alone, the net from each moved port buffer back to its hold
# chain at the west edge kept its old, short wire, the repair saw +112.7 ps
# on the return paths, and routed they missed by 22.2 ps (run r17)
set estimated [dict create]
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $estimated [$net getName]]} {
      continue
    }
    set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    est::estimate_parasitic_net [get_nets -of_objects $pin]
    dict set estimated [$net getName] 1
  }
}
utl::info FLW 984 "[dict size $estimated] nets of the moved pins and buffers estimated from placement."

# ----------------------------------------------------------------------------
# Repair scope
# ----------------------------------------------------------------------------
# Only the cells and nets between the return pins and their first registers,
# and between the query response registers and their pins, may change.
# Registers, clock gates, macros and the clock tree are outside by
# construction, and every other cell and net is held with dont_touch.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}]
}

set scope_insts [dict create]
set scope_nets  [dict create]
set scope_ends  [dict create]

set front {}
foreach port $::eco_return_ports {
  lappend front [[$block findBTerm $port] getNet]
}
while {[llength $front]} {
  set front [lassign $front net]
  if {[dict exists $scope_nets [$net getName]]} {
    continue
  }
  dict set scope_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[sequential $inst]} {
      dict set scope_ends [$inst getName] $inst
      continue
    }
    dict set scope_insts [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend front [$output getNet]
      }
    }
  }
}

set front {}
foreach port [get_ports $::eco_query_outputs] {
  lappend front [[$block findBTerm [get_full_name $port]] getNet]
}
while {[llength $front]} {
  set front [lassign $front net]
  if {[dict exists $scope_nets [$net getName]]} {
    continue
  }
  dict set scope_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [sequential $inst]} {
      continue
    }
    dict set scope_insts [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend front [$input getNet]
      }
    }
  }
}
utl::info FLW 983 "Repair scope: [dict size $scope_insts] cells, [dict size $scope_nets] nets."

foreach inst [$block getInsts] {
  if {![dict exists $scope_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $scope_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Paths outside the scope are cut for the repair alone, so that the resizer
# sees only the port paths of the ECO
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $::eco_return_ports} {
    lappend other_inputs $port
  }
}
set query_outputs [get_ports $::eco_query_outputs]
set other_outputs {}
foreach port [all_outputs] {
  if {$port ni $query_outputs} {
    lappend other_outputs $port
  }
}
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set gates  [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set registers [all_registers]
set_false_path -from $registers -to $registers
set_false_path -from $registers -to [concat $macros $gates]
set_false_path -from $macros
set_false_path -from $other_inputs
set_false_path -to $other_outputs

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The base's extracted parasitics stay on every unchanged net, the clock
# tree's above all, since estimates move the register arrivals that the port
# budgets count from. Nets of moved and new cells take placement estimates,
# and the return paths get 30 ps of setup margin for the difference between
# those and the routed wires.
eco_port_report moved

set setup_margin 30
set hold_margin  10
# Only the changed nets are routed again (eco/route.tcl), so slew elsewhere
# stays as the base left it; the port nets get 10% of slew margin for the
# difference between their estimates and their routes
log_cmd repair_design -slew_margin 10 -cap_margin 10
log_cmd repair_timing -setup -setup_margin $setup_margin -verbose

# A hold buffer goes in front of a register's data pin, so the registers at
# the end of the return paths are released for this step alone
dict for {name inst} $scope_ends {
  $inst setDoNotTouch 0
}
log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst $::cau_start_dont_touch {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Legalization and changes
# ----------------------------------------------------------------------------
cau_legalize_changed $moved
lassign [cau_changes $::env(REPORTS_DIR)/eco_changes.txt $::env(RESULTS_DIR)/eco_cells.txt] \
  changed_insts added removed resized moved_cells changed

set budget $::env(CAU_ECO_BUDGET)
if {$changed > $budget} {
  error "edit: $changed changed cells, over the budget of $budget"
}

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
set return_nets {}
foreach port $::eco_return_ports {
  lappend return_nets [[$block findBTerm $port] getNet]
}
cau_destroy_changed_wires $changed_insts $return_nets

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

eco_port_report edit

orfs_write_db $::env(RESULTS_DIR)/eco_1_edit.odb
