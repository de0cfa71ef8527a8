# ============================================================================
# wire_repeat.tcl : repeaters on the long wires of failing paths
# ============================================================================
# In r31c's second fix round, the worst paths crossed the block from the
# intake (x about 285 um) to the memory port and the intake's skid clock
# gates (x 40 to 70 um) on two wires of 88 and 130 um between buffers, whose
# extracted delays at SS were 66 to 74 ps and 110 ps of a stage's 135 ps.
# The fix stage's setup repair is threshold swaps alone (flow/route_fix.tcl),
# so such a wire is cut here: a load pin whose wire from its driver takes
# more than MIN_PS at SS on the worst path of a failing endpoint, and lies
# more than MIN_UM from the driver, gets a buffer of CELL halfway between
# the two, on a net of its own. The wire delay of a stage is the arrival at
# the load pin less the arrival at the driver pin. The buffer's position is
# legalized with the round's other changes, and both new nets are timed on
# placement estimates and routed with them.
proc cau_repeat_long_wires {min_ps min_um cell_name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cell  [lindex [get_lib_cells */$cell_name] 0]
  if {$cell eq ""} {
    error "wire repeat: no cell $cell_name"
  }
  set loads [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [expr {[get_property $point arrival]}]
      if {$previous ne ""} {
        lassign $previous from from_arrival
        if {[get_property $from direction] eq "output" && [get_property $pin direction] eq "input"
            && ![get_property $pin is_port] && ![get_property $from is_port]} {
          set wire [expr {$arrival - $from_arrival}]
          if {$wire > $min_ps} {
            dict set loads [get_full_name $pin] [list $from $pin $wire]
          }
        }
      }
      set previous [list $pin $arrival]
    }
  }
  set count 0
  dict for {name entry} $loads {
    lassign $entry from pin wire
    set from_iterm [sta::sta_to_db_pin $from]
    set to_iterm   [sta::sta_to_db_pin $pin]
    if {$from_iterm eq "NULL" || $to_iterm eq "NULL" || $from_iterm eq "" || $to_iterm eq ""} {
      continue
    }
    lassign [$from_iterm getAvgXY] ok fx fy
    lassign [$to_iterm getAvgXY] ok2 tx ty
    if {!$ok || !$ok2} {
      error "wire repeat: no position of [get_full_name $from] or $name"
    }
    set distance [expr {double(abs($fx - $tx) + abs($fy - $ty)) / $dbu}]
    if {$distance <= $min_um} {
      continue
    }
    incr count
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [expr {($fx + $tx) / 2.0 / $dbu}] [expr {($fy + $ty) / 2.0 / $dbu}]] \
      -buffer_name wire_repeat_$count -net_name wire_repeat_net_$count
    utl::info FLW 930 [format "Wire repeat: %s to %s, %.1f um, %.1f ps at SS, cut in the middle." \
      [get_full_name $from] $name $distance $wire]
  }
  utl::info FLW 931 "Wire repeat: $count long wires cut."
  return $count
}

# ----------------------------------------------------------------------------
# Load pins over their slew limit
# ----------------------------------------------------------------------------
# In r33's fix stage, repair_design left place15008/A at 346.7 ps at SS
# against the 320 ps limit: a BUFx24 drove it across 135 um of routed wire,
# and the resizer's buffering of that net saw no violation. Each load pin
# still over its limit after repair_design therefore gets a buffer of CELL
# halfway between its driver and itself, named PREFIX_N, and every load of
# the net that lies nearer that pin than the driver moves behind it. Output pins over
# their limit stop the stage, since a buffer cannot mend them.
proc cau_repeat_slew {cell_name prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cell  [lindex [get_lib_cells */$cell_name] 0]
  if {$cell eq ""} {
    error "slew repeat: no cell $cell_name"
  }

  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[string first "VIOLATED" $line] < 0} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
      error "slew repeat: unparsed line '$line'"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [sta::find_pin [string map {\\ {}} $name]]
    }
    if {$pin eq "NULL" || $pin eq ""} {
      error "slew repeat: no pin $name"
    }
    lappend pins [list $pin $slew $limit]
  }

  set done {}
  set count 0
  foreach entry $pins {
    lassign $entry pin slew limit
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "slew repeat: $name is not a cell pin"
    }
    if {![$iterm isInputSignal]} {
      error "slew repeat: output $name at $slew ps over its limit of $limit ps"
    }
    set net [$iterm getNet]
    if {[lsearch -exact $done [$net getName]] >= 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "slew repeat: the net of $name has no driving cell"
    }
    lassign [$driver getAvgXY] ok dx dy
    lassign [$iterm getAvgXY] ok2 px py
    if {!$ok || !$ok2} {
      error "slew repeat: no position of the net of $name"
    }
    set loads {}
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} {
        continue
      }
      lassign [$other getAvgXY] ok3 x y
      if {!$ok3} {
        error "slew repeat: no position of [[$other getInst] getName]"
      }
      if {abs($x - $px) + abs($y - $py) < abs($x - $dx) + abs($y - $dy)} {
        lappend loads [sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"]
      }
    }
    lappend done [$net getName]
    incr count
    insert_buffer -buffer_cell $cell -load_pins $loads \
      -location [list [expr {($dx + $px) / 2.0 / $dbu}] [expr {($dy + $py) / 2.0 / $dbu}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    utl::info FLW 932 [format "Slew repeat: %s at %.1f ps (limit %.1f ps), %d loads of net %s behind a buffer." \
      $name $slew $limit [llength $loads] [$net getName]]
  }
  utl::info FLW 933 "Slew repeat: $count nets split."
  return $count
}
