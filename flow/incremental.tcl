# ============================================================================
# incremental.tcl : repair and rerouting on a routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners read the same
# SPEF, each by a read of its own: read once, the fast corner's hold was
# seen 6 ps away from sign-off's
proc cau_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  cau_read_spef $spef
}

proc cau_read_spef {spef} {
  foreach corner {slow fast} {
    log_cmd read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Each cell's master and place, and each net's connections, so that the
# changed cells and the nets to reroute can be found at the end
proc cau_net_connections {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend ends [$bterm getName]
  }
  return [lsort $ends]
}

proc cau_snapshot {} {
  set block [ord::get_db_block]
  set ::cau_start_cells [dict create]
  set ::cau_start_dont_touch {}
  foreach inst [$block getInsts] {
    dict set ::cau_start_cells [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst isDoNotTouch]} {
      lappend ::cau_start_dont_touch $inst
    }
  }
  set ::cau_start_nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::cau_start_nets [$net getName] [cau_net_connections $net]
    }
  }
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only the moved, resized and new cells
# are placed; each keeps its own status afterwards
proc cau_legalize_changed {moved} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || $name in $moved || ![dict exists $::cau_start_cells $name]} {
      continue
    }
    if {[lindex [dict get $::cau_start_cells $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  cau_adopt_strays
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Standard cells that overlap another one in their row. In run r17 the
# threshold swaps at the end of the global-route repair also upsized 147
# cells, which no legalization followed, and ten of them overlapped a
# neighbour in the routed database.
proc cau_overlapping_cells {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master isFiller] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set overlapping {}
  dict for {y cells} $rows {
    set reach -1
    set last ""
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 name
      if {$x0 < $reach} {
        lappend overlapping $name $last
      }
      if {$x1 > $reach} {
        set reach $x1
        set last $name
      }
    }
  }
  return [lsort -unique $overlapping]
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
# Counts added, removed, resized and moved cells against the start state,
# writes them to REPORT and the changed names to CELLS, and returns the
# changed instances with the counts
proc cau_changes {report cells} {
  set block [ord::get_db_block]
  set added   0
  set resized 0
  set moved   0
  set changed_insts {}
  set now_cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set now_cells $name 1
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $::cau_start_cells $name]} {
      incr added
    } elseif {[lindex [dict get $::cau_start_cells $name] 0] ne [lindex $state 0]} {
      incr resized
    } elseif {[dict get $::cau_start_cells $name] ne $state} {
      incr moved
    } else {
      continue
    }
    lappend changed_insts $inst
  }
  set removed 0
  dict for {name state} $::cau_start_cells {
    if {![dict exists $now_cells $name]} {
      incr removed
    }
  }
  set changed [expr {$added + $removed + $resized + $moved}]
  set summary "$added added, $removed removed, $resized resized, $moved moved, $changed in all"
  utl::info FLW 965 "Changed cells: $summary."

  set file [open $report w]
  puts $file "Changed cells: $summary"
  foreach inst $changed_insts {
    set name [$inst getName]
    set before [expr {[dict exists $::cau_start_cells $name] ? [lindex [dict get $::cau_start_cells $name] 0] : "new"}]
    puts $file [format "%-60s %-24s %s" $name $before [[$inst getMaster] getName]]
  }
  close $file
  set file [open $cells w]
  foreach inst $changed_insts {
    puts $file [$inst getName]
  }
  close $file
  return [list $changed_insts $added $removed $resized $moved $changed]
}

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
# Destroys the wires of the nets in a dict of name to net; returns how many
# of them had wires
proc cau_destroy_wires {nets} {
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# A net is rerouted when its connections changed or one of its cells or pins
# moved; its old wires are destroyed and the detailed router draws new ones
proc cau_destroy_changed_wires {changed_insts extra_nets} {
  set block [ord::get_db_block]
  set reroute [dict create]
  foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] $net
      }
    }
  }
  foreach net $extra_nets {
    dict set reroute [$net getName] $net
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::cau_start_nets $name] || [dict get $::cau_start_nets $name] ne [cau_net_connections $net]} {
      dict set reroute $name $net
    }
  }
  set destroyed [cau_destroy_wires $reroute]
  utl::info FLW 966 "[dict size $reroute] nets to reroute, $destroyed of them had wires."
}

# ----------------------------------------------------------------------------
# Incremental detailed routing
# ----------------------------------------------------------------------------
# The router keeps every net that still has wires: its first three passes
# route only the nets without wires, and the later ones repair what is left
# around them. Run r16 held the routed nets aside as special nets instead,
# and the wires that it put back broke the rules across the die (47,293
# markers from drt::check_drc on x 140 to 160 um, y 55 to 80 um, against
# 69 on the router's own database), so the nets stay as the router drew
# them.
#
# Wires of other nets on M1 to M3 over a moved, resized or new cell may
# short its pins, and the pins of cells beside it may have lost the access
# that their wires use, so the nets of those cells are routed again too.
# The cells' outlines are widened by HALO um and kept in buckets of 2 um.
# Clock nets keep their wires: the tree is frozen.
proc cau_over_changed_cell {cell_boxes bucket x0 y0 x1 y1} {
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      if {![dict exists $cell_boxes $i,$j]} {
        continue
      }
      foreach outline [dict get $cell_boxes $i,$j] {
        lassign $outline a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
          return 1
        }
      }
    }
  }
  return 0
}

proc cau_release_around {cells halo_um} {
  set block [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set bucket [expr {2 * $dbu}]
  set halo   [expr {round($halo_um * $dbu)}]
  set cell_boxes [dict create]
  set file [open $cells]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set box [[$block findInst $name] getBBox]
    set outline [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lassign $outline x0 y0 x1 y1
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
      for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
        dict lappend cell_boxes $i,$j $outline
      }
    }
  }
  close $file

  # Nets of cells beside the changed ones
  set release [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {![cau_over_changed_cell $cell_boxes $bucket [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND}} {
        dict set release [$net getName] $net
      }
    }
  }

  # Nets with wires on M1 to M3 over the changed cells
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $release [$net getName]]} {
      continue
    }
    $paths begin $wire
    set over 0
    while {!$over && [$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          continue
        }
        if {[[$shape getTechLayer] getRoutingLevel] > 3} {
          continue
        }
        if {[cau_over_changed_cell $cell_boxes $bucket [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set over 1
          break
        }
      }
    }
    if {$over} {
      dict set release [$net getName] $net
    }
  }

  set destroyed [cau_destroy_wires $release]
  utl::info FLW 962 "[dict size $release] nets beside or over changed cells, $destroyed of them lost their wires."
}

# Routes the nets without wires. A pin that the router finds without access
# (DRT-1231) stops it; that pin's net loses its wires and the router runs
# again, at most TRIES times in all.
proc cau_route_changed {drc_report maze_log end_iteration tries} {
  set block [ord::get_db_block]
  for {set try 1} {$try <= $tries} {incr try} {
    set unrouted 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
      }
    }
    utl::info FLW 963 "Detailed routing, try $try of $tries: $unrouted nets without wires."
    set log $drc_report.try$try.log
    utl::teeFileBegin $log
    set failed [catch {detailed_route -output_drc $drc_report -output_maze $maze_log \
                         -droute_end_iter $end_iteration -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      return
    }
    set file [open $log]
    set text [read $file]
    close $file
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error "route: detailed_route stopped: $message"
    }
    foreach {- pin} $pins {
      # The router prints the database's name, escapes included; a name
      # printed without them is escaped as the database keeps it
      set slash [string last / $pin]
      set inst_name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\[ \\[ \] \\]} [string map {\\ ""} $inst_name]]]
      }
      if {$inst eq "NULL"} {
        error "route: no instance for the pin $pin without access"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "route: no net on the pin $pin without access"
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      utl::warn FLW 964 "Pin $pin had no access point; its net [[$iterm getNet] getName] is routed again."
    }
  }
  error "route: detailed_route still stopped on pins without access after $tries tries"
}

# ----------------------------------------------------------------------------
# Hold endpoints left by the repair
# ----------------------------------------------------------------------------
# repair_timing -hold can leave endpoints that it does not mend in any pass:
# in run r16 a scan hop from a bank flop clocked at 239 ps to an intake flop
# at 320 ps stayed at -29.9 ps through a whole round. Each such endpoint
# with setup slack to spare gets a delay cell right in front of it, for up
# to ROUNDS rounds.
proc cau_mend_hold {margin setup_spare rounds} {
  set cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0]
  set block [ord::get_db_block]
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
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
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      incr count
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_mend_$count -net_name hold_mend_net_$count
    }
    utl::info FLW 972 "Hold mending round $round: [llength $pins] endpoints, $count delay cells in all."
  }
  return $count
}
