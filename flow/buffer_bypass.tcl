# ============================================================================
# buffer_bypass.tcl : failing loads taken off the buffer runs that feed them
# ============================================================================
# After r32's second fix round the worst path (-27.0 ps at SS) reached the
# chip enable of the ray store's SRAM through eight buffers of one net's
# tree (place11064 to rebuffer17730, about 150 ps) and three more behind
# the OR3 that follows them. The repair and rebuffering passes before the
# fix stage left such runs, and the fix stage's own setup repair is
# threshold swaps alone (flow/route_fix.tcl).
#
# Here the load pin at the end of a run of buffers on a failing path gets a
# buffer of its own, of CELL, at an earlier driver of the run, and leaves
# the run. The tap is the driver (the run's first driver or one of its
# buffers) with the earliest estimated arrival at the load: its arrival at
# SS, the new buffer's delay and the Elmore delay of a wire of the
# Manhattan distance, driven through the new buffer's output resistance, at
# the signal layer RC of the platform (M3). A load moves
# when that gains more than MIN_GAIN ps. Buffers of a run that drive
# nothing afterwards are removed. New cells are legalized, and the changed
# nets timed on placement estimates and routed again, with the round's
# other changes.
set ::cau_bypass_buffer_ps   22.0
set ::cau_bypass_drive_kohm  0.3
set ::cau_bypass_r_um        0.0363
set ::cau_bypass_c_um        0.154

proc cau_bypass_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "buffer bypass: no pin [get_full_name $pin]"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc cau_is_buffer_input {pin} {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
    return 0
  }
  return [string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc cau_bypass_buffer_runs {min_gain cell_name prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    error "buffer bypass: no cell $cell_name"
  }

  # Moves, read on the timing before the first change. Each tap takes one
  # new load, the most critical: in a trial on r32's first round, 104 moves
  # put up to six new buffers on one logic gate's output, and the slower
  # gate cost more paths than the moves gained.
  set moves [dict create]
  set taps  [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                  -endpoint_path_count 8 -slack_max 0] {
    set pins {}
    set arrivals {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
      lappend arrivals [expr {[get_property $point arrival]}]
    }
    set count [llength $pins]
    set i 1
    while {$i < $count} {
      if {![cau_is_buffer_input [lindex $pins $i]]} {
        incr i
        continue
      }
      # Run of buffers from pin i; the load is the input after its last
      set last $i
      while {$last + 2 < $count && [cau_is_buffer_input [lindex $pins [expr {$last + 2}]]]} {
        incr last 2
      }
      set load_index [expr {$last + 2}]
      set next_i [expr {$last + 1}]
      if {$load_index >= $count} {
        set i $next_i
        continue
      }
      set load [lindex $pins $load_index]
      set load_name [get_full_name $load]
      if {[dict exists $moves $load_name] || [get_property $load is_port]} {
        set i $next_i
        continue
      }
      lassign [cau_bypass_xy $load] lx ly
      set best ""
      for {set k [expr {$i - 1}]} {$k < $last} {incr k 2} {
        set driver [lindex $pins $k]
        if {[get_property $driver is_port]} {
          continue
        }
        lassign [cau_bypass_xy $driver] dx dy
        set distance [expr {double(abs($lx - $dx) + abs($ly - $dy)) / $dbu}]
        set wire [expr {(0.5 * $::cau_bypass_r_um * $distance + $::cau_bypass_drive_kohm) * $::cau_bypass_c_um * $distance}]
        set estimate [expr {[lindex $arrivals $k] + $::cau_bypass_buffer_ps + $wire}]
        if {$best eq "" || $estimate < [lindex $best 0]} {
          set best [list $estimate $driver $distance [expr {($last - $k + 1) / 2}]]
        }
      }
      if {$best ne ""} {
        lassign $best estimate driver distance skipped
        set gain [expr {[lindex $arrivals $load_index] - $estimate}]
        set tap [get_full_name $driver]
        if {$gain > $min_gain && ![dict exists $taps $tap]} {
          dict set taps $tap 1
          dict set moves $load_name [list $driver $load]
          utl::info FLW 995 [format "Buffer bypass: %s from %s, %d buffers passed, %.1f um, %.1f ps estimated gain." \
            $load_name $tap $skipped $distance $gain]
        }
      }
      set i $next_i
    }
  }

  # A buffer at each tap drives its load on a net of its own
  set count 0
  set left {}
  dict for {load_name move} $moves {
    lassign $move driver load
    set driver_iterm [sta::sta_to_db_pin $driver]
    set load_iterm   [sta::sta_to_db_pin $load]
    set old_net [$load_iterm getNet]
    lassign [cau_bypass_xy $driver] x y
    incr count
    set buffer [odb::dbInst_create $block $master ${prefix}_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_net_$count]
    $load_iterm disconnect
    [$buffer findITerm A] connect [$driver_iterm getNet]
    [$buffer findITerm Y] connect $net
    $load_iterm connect $net
    lappend left $old_net
  }

  # Buffers left without a load go, back along their run. Nets are held by
  # name, since one may be reached twice and is gone after the first.
  set removed 0
  set left [lsort -unique [lmap net $left { $net getName }]]
  while {[llength $left]} {
    set net [$block findNet [lindex $left 0]]
    set left [lrange $left 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL" && [$input getName] ni $left} {
      lappend left [$input getName]
    }
  }
  utl::info FLW 996 "Buffer bypass: $count loads moved to a buffer of their own, $removed buffers left without a load removed."
  return $count
}
