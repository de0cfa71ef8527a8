# ============================================================================
# sram_clock.tcl : SRAM clock pins off and back onto the register tree
# ============================================================================
set ::cau_sram_masters {fakeram_256x64 fakeram7_64x256 fakeram7_64x28}
set ::cau_sram_count   12

# Clock pin of each SRAM, as {instance iterm} pairs sorted by name
proc cau_sram_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::cau_sram_masters} {
      continue
    }
    set pin "NULL"
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "clk"} {
        set pin [$inst findITerm [$mterm getName]]
      }
    }
    if {$pin eq "NULL"} {
      utl::error FLW 930 "[$inst getName] ([$master getName]) has no clock pin."
    }
    lappend found [list [$inst getName] $pin]
  }
  if {[llength $found] != $::cau_sram_count} {
    utl::error FLW 931 "Found [llength $found] SRAM clock pins, expected $::cau_sram_count."
  }
  return [lsort -index 0 $found]
}

# ----------------------------------------------------------------------------
# Before the tree
# ----------------------------------------------------------------------------
# The builder would put the SRAMs on a macro tree of their own, balanced
# apart from the registers, so their pins are left open until it is done.
proc cau_sram_clock_detach {} {
  set detached 0
  foreach entry [cau_sram_clock_pins] {
    lassign $entry name pin
    set net [$pin getNet]
    if {$net eq "NULL"} {
      utl::error FLW 932 "$name clock pin is already open."
    }
    if {[$net getName] ne "core_clk"} {
      utl::error FLW 933 "$name is clocked by [$net getName], not core_clk."
    }
    $pin disconnect
    incr detached
  }
  utl::info FLW 934 "Detached $detached SRAM clock pins from core_clk."
  return $detached
}

# ----------------------------------------------------------------------------
# After the tree
# ----------------------------------------------------------------------------
# Nets of the ungated core_clk tree, found by walking buffers from the port.
# Clock gates and inverters end the walk, so no SRAM lands on a gated or
# inverted branch.
proc cau_sram_tree_nets {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm core_clk] getNet]
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Clock arrival of a pin at each corner in ps, midway between early and late
proc cau_clock_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 939 "No timing pin $pin_name."
  }
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found core_clk]} {
    utl::error FLW 935 "No core_clk arrival at $pin_name."
  }
  set times {}
  dict for {corner seconds} [dict get $found core_clk] {
    dict set times $corner [expr {$seconds * 1e12}]
  }
  return $times
}

proc cau_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc cau_iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Each open SRAM clock pin goes onto the tree net near it whose driver is
# closest to the target offset ahead of the mean register arrival at the
# worst corner. Distance costs 0.2 ps/um, so a nearby net wins a near tie.
proc cau_sram_clock_attach {{offset_ps 40} {radius_um 60}} {
  if {[info commands ::clock_arrival::at_vertex] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set_propagated_clock [get_clocks core_clk]
  estimate_parasitics -placement

  lassign [::clock_arrival::measure core_clk] name pins means
  if {![dict size $means]} {
    utl::error FLW 936 "core_clk has no propagated register arrival."
  }
  set mean {}
  dict for {corner seconds} $means {
    dict set mean $corner [expr {$seconds * 1e12}]
  }

  # Candidate drivers with their arrivals. Only strong buffers are taken,
  # since an SRAM clock pin on a small repair buffer slowed its net by up to
  # 70 ps.
  set block [ord::get_db_block]
  set ::cau_sram_micron [$block getDbUnitsPerMicron]
  set candidates {}
  foreach net [cau_sram_tree_nets] {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUFx(12|16|24)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set arrival [cau_clock_arrival [cau_iterm_name $driver]]
    lappend candidates [list $net {*}[cau_iterm_xy $driver] $arrival]
  }

  # Nets ranked for each open pin
  set ranked {}
  set taken {}
  foreach entry [cau_sram_clock_pins] {
    lassign $entry name pin
    if {[$pin getNet] ne "NULL"} {
      continue
    }
    lassign [cau_iterm_xy $pin] pin_x pin_y
    set costs {}
    foreach candidate $candidates {
      lassign $candidate net x y arrival
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::cau_sram_micron)}]
      if {$distance > $radius_um} {
        continue
      }
      lappend costs [list [expr {[cau_sram_error $mean $arrival $offset_ps] + 0.2 * $distance}] $net]
    }
    if {![llength $costs]} {
      utl::error FLW 937 "No core_clk tree net within $radius_um um of $name."
    }
    dict set ranked $name [list $pin [lsort -real -index 0 $costs]]
  }

  # First choice, one SRAM to a net where the ranking allows
  dict for {name entry} $ranked {
    lassign $entry pin costs
    set net [lindex $costs 0 1]
    foreach cost $costs {
      if {[lsearch -exact $taken [lindex $cost 1]] < 0} {
        set net [lindex $cost 1]
        break
      }
    }
    $pin connect $net
    lappend taken $net
  }

  # One more round for pins that missed the target by over 15 ps with their
  # own load on the net; the better of the two nets is kept
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set misses {}
  dict for {name entry} $ranked {
    lassign $entry pin costs
    set error [cau_sram_error $mean [cau_clock_arrival [cau_iterm_name $pin]] $offset_ps]
    if {$error > 15.0 && [llength $costs] > 1} {
      dict set misses $name [list [$pin getNet] $error]
    }
  }
  if {[dict size $misses]} {
    dict for {name miss} $misses {
      lassign [dict get $ranked $name] pin costs
      foreach cost $costs {
        set net [lindex $cost 1]
        if {$net ne [lindex $miss 0] && [lsearch -exact $taken $net] < 0} {
          $pin disconnect
          $pin connect $net
          lappend taken $net
          break
        }
      }
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set reverted 0
    dict for {name miss} $misses {
      lassign [dict get $ranked $name] pin costs
      lassign $miss first first_error
      set error [cau_sram_error $mean [cau_clock_arrival [cau_iterm_name $pin]] $offset_ps]
      if {$error > $first_error} {
        $pin disconnect
        $pin connect $first
        incr reverted
      }
    }
    if {$reverted} {
      estimate_parasitics -placement
      sta::worst_slack_cmd max
    }
    utl::info FLW 949 "Moved [dict size $misses] SRAM clock pins again, $reverted of them back."
  }

  # Offsets as built
  set report {}
  dict for {name entry} $ranked {
    lassign $entry pin costs
    set arrival [cau_clock_arrival [cau_iterm_name $pin]]
    set line [format "%-48s %-40s" [string map {\\ ""} $name] [string map {\\ ""} [[$pin getNet] getName]]]
    dict for {corner time} $arrival {
      append line [format "  %s %6.1f ps" $corner [expr {[dict get $mean $corner] - $time}]]
    }
    utl::info FLW 938 "SRAM clock offset $line"
    lappend report $line
  }
  return $report
}

# Worst distance from the target offset over the corners, in ps
proc cau_sram_error {mean arrival offset_ps} {
  set error 0.0
  dict for {corner time} $arrival {
    set offset [expr {[dict get $mean $corner] - $time}]
    set error [expr {max($error, abs($offset - $offset_ps))}]
  }
  return $error
}
