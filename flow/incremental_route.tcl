# ============================================================================
# incremental_route.tcl : detailed routing of the changed nets alone
# ============================================================================
# The router keeps every net that still has wires: its first passes route
# only the nets without wires, and the later ones repair what is left
# around them. The database must hold the router's patches: extraction
# drops them, and the router's run on an extracted database in r17 counted
# 2,992,692 violations and ended on signal 11.
#
# Wires of other nets on M1 to M3 over a moved, resized or new cell may
# short its pins, and the pins of cells beside it may have lost the access
# that their wires use, so the nets of those cells are routed again too.
# The cells' outlines are widened by HALO um and kept in buckets of 2 um.
# Clock nets keep their wires: the tree is frozen. Needs incremental.tcl.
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
  utl::info FLW 990 "[dict size $release] nets beside or over changed cells, $destroyed of them lost their wires."
}

# Routes the nets without wires. A pin that the router finds without access
# (DRT-1231) stops it; that pin's net loses its wires and the router runs
# again, at most TRIES times in all.
proc cau_route_changed {drc_report maze_log tries} {
  set block [ord::get_db_block]
  for {set try 1} {$try <= $tries} {incr try} {
    set unrouted 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
      }
    }
    utl::info FLW 991 "Detailed routing, try $try of $tries: $unrouted nets without wires."
    set log $drc_report.try$try.log
    utl::teeFileBegin $log
    set failed [catch {detailed_route -output_drc $drc_report -output_maze $maze_log -verbose 1} message]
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
      # The database keeps the backslashes of escaped names, as the router
      # prints them (u_regs/cand_count\[8\]$_SDFFE_PN0P_ in run r27)
      set slash [string last / $pin]
      set name  [string range $pin 0 [expr {$slash - 1}]]
      set inst  [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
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
      utl::warn FLW 992 "Pin $pin had no access point; its net [[$iterm getNet] getName] is routed again."
    }
  }
  error "route: detailed_route still stopped on pins without access after $tries tries"
}

