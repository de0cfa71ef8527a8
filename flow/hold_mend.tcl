# ============================================================================
# hold_mend.tcl : the fix stage's hold mending, with each delay cell at its pin
# ============================================================================
# This replaces cau_mend_hold of flow/incremental.tcl in the fix stage, and
# differs from it in where the delay cell goes, at the endpoint's pin, not
# at its instance's origin, and in the cell's size. For an SRAM the origin is the macro's lower
# left corner: in run r31a's first fix round the mender put a delay cell for
# u_matrix_cache/u_row_2 wd_in[127] there, 25 um below the pin, and the cell
# drove that wire in 212 ps (243 ps of slew), which took setup at SS to
# -117.1 ps while every other path class ended at -10.7 ps or better. The
# routed repair stage keeps the procedure of flow/incremental.tcl, since a
# change there rehashes that stage; the two become one at the next run of
# the whole flow.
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

