# ============================================================================
# hold_mend.tcl : hold repair on a routed database, and mending at the pin
# ============================================================================
# repair_timing -hold can leave endpoints that it does not mend in any pass:
# in run r16 a scan hop from a bank flop clocked at 239 ps to an intake flop
# at 320 ps stayed at -29.9 ps through a whole round. Each such endpoint
# with setup slack to spare gets a delay cell right in front of it, for up
# to ROUNDS rounds, at the endpoint's pin. For an SRAM the instance's origin
# is the macro's lower left corner: in run r31a's first fix round a delay
# cell for u_matrix_cache/u_row_2 wd_in[127] placed there stood 25 um below
# the pin, and drove that wire in 212 ps (243 ps of slew), which took setup
# at SS to -117.1 ps while every other path class ended at -10.7 ps or
# better. The routed repair and the fix stage both mend here.
#
# Round N of the mending uses the Nth cell of the ladder below, smallest
# first: at the pin, r31c's HB4xp67 on wd_in[127] still took 158.1 ps at SS
# and turned a hold miss of a few picoseconds into 53.3 ps of hold slack and
# -32.2 ps of setup, through the 100 ps of setup spare that the endpoint
# had. A cell added in a later round stands in series with the first.
set ::cau_mend_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc cau_mend_hold {margin setup_spare rounds} {
  set block [ord::get_db_block]
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set cell_name [lindex $::cau_mend_cells [expr {min($round, [llength $::cau_mend_cells]) - 1}]]
    set cell [lindex [get_lib_cells */$cell_name] 0]
    # A later search frees the paths of an earlier one, so every endpoint is
    # read before any setup slack
    set ends {}
    foreach corner {fast slow} {
      foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin] {
        lappend ends [get_full_name [get_property $path endpoint]]
      }
    }
    set pins {}
    foreach name [lsort -unique $ends] {
      if {[llength [get_ports -quiet $name]]} {
        continue
      }
      set setup [get_property [get_pins $name] slack_max]
      if {$setup ne "" && $setup < $setup_spare} {
        continue
      }
      lappend pins $name
    }
    if {![llength $pins]} {
      break
    }
    foreach name $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
      set iterm [$inst findITerm [get_property [get_pins $name] lib_pin_name]]
      lassign [$inst getLocation] x y
      if {$iterm ne "NULL"} {
        lassign [$iterm getAvgXY] found px py
        if {$found} {
          set x $px
          set y $py
        }
      }
      set dbu [$block getDbUnitsPerMicron]
      incr count
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_mend_$count -net_name hold_mend_net_$count
    }
    utl::info FLW 972 "Hold mending round $round: [llength $pins] endpoints, $cell_name, $count delay cells in all."
  }
  return $count
}

# Hold repair with the hold buffers allowed for the pass, then the mending
# of what it left; ids are the message ids of the two warnings
proc cau_repair_hold {hold_margin setup_margin ids} {
  lassign $ids id_repair id_mend
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_passes 10 -verbose} message]} {
    utl::warn FLW $id_repair "Hold repair stopped: $message"
  }
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  if {[catch {cau_mend_hold $hold_margin 100 3} message]} {
    utl::warn FLW $id_mend "Hold mending stopped: $message"
  }
}
