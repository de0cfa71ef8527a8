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
# Detailed routing again
# ----------------------------------------------------------------------------
# Every signal net is routed again on its global route: the changed nets on
# the routes of the incremental global router, every other net on its own.
# Run r16 held the routed nets aside as special nets, and the wires that it
# put back broke the rules across the die (47,293 markers from
# drt::check_drc on x 140 to 160 um, y 55 to 80 um, against 69 on the
# router's own database). In run r17 the router kept the routed nets and
# routed the 3,238 nets without wires among them, and its first pass ended
# with 2,992,692 violations, broken nets (checkConnectivity) and a
# segmentation fault.
proc cau_route_again {drc_report maze_log} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set unguided 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      incr unguided
    }
  }
  if {$unguided} {
    error "route: $unguided nets have no global route"
  }
  utl::info FLW 963 "Detailed routing again: [cau_destroy_wires $nets] nets lost their wires."
  log_cmd detailed_route -output_drc $drc_report -output_maze $maze_log -verbose 1
}

# Legalizes the changed cells and those left overlapping, lists the changes
# against the snapshot, and returns the cells whose nets are routed again,
# also written one a line to cells_file: a cell that only changed its
# threshold flavour in place keeps its wires. ids are the message ids of
# the overlap count and the count of swaps in place.
proc cau_cells_to_reroute {changes_report all_cells cells_file ids} {
  lassign $ids id_overlap id_swaps
  set overlapping [cau_overlapping_cells]
  utl::info FLW $id_overlap "[llength $overlapping] cells overlap a neighbour before legalization."
  cau_legalize_changed $overlapping
  set changed_insts [lindex [cau_changes $changes_report $all_cells] 0]
  set rewire {}
  foreach inst $changed_insts {
    set name [$inst getName]
    if {[dict exists $::cau_start_cells $name]} {
      lassign [dict get $::cau_start_cells $name] master x y orient
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {[regsub {_ASAP7_75t_(L|R|SL)$} $master ""] eq [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $now 0] ""]
          && [lrange $now 1 end] eq [list $x $y $orient]} {
        continue
      }
    }
    lappend rewire $inst
  }
  set file [open $cells_file w]
  foreach inst $rewire {
    puts $file [$inst getName]
  }
  close $file
  utl::info FLW $id_swaps "[expr {[llength $changed_insts] - [llength $rewire]}] threshold swaps in place keep their wires."
  return $rewire
}
