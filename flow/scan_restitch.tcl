# ============================================================================
# scan_restitch.tcl : chain order by clock leaf net and arrival after the tree
# ============================================================================
# A shift path from QN to the next SI has no logic, so a capture flop clocked
# later than its launch flop misses hold, and so does one on another branch
# of the tree, where the 5% derates act on the whole unshared part of the
# two clock paths. Within windows of each chain the flops are grouped by
# the leaf net that clocks them, the group with the latest flop first, and
# ordered by falling clock arrival inside each group. The windows keep the
# location order of the stitch, so the scan wires stay local.
# Hold misses at FF before hold repair, on the r11 placement with the stock
# tree (run r12; 6,640 before any reordering, SI wire 60 mm as stitched):
#   windows of 12 by arrival alone          4,689
#   windows of 36 by leaf net and arrival   3,408   SI wire 113 mm
#   windows of 80 by leaf net and arrival   2,839   SI wire 147 mm
#   windows of 160 by leaf net and arrival  2,537
source $::env(CAU_FLOW)/plan.tcl

set block  [ord::get_db_block]
set window 36

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
set chains {}
set file [open $::env(CAU_BUILD)/place/scan_chains.txt]
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  # Names keep the database's escapes, so the line is not read as a list
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    error "scan_restitch: unreadable line '$line'"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan_restitch: $name of chain $chain is missing"
  }
  dict lappend chains $chain $inst
}
close $file

# A synchronizer's first stage stays in front of its second stage
proc units_of {insts} {
  set units {}
  set held {}
  foreach inst $insts {
    lappend held $inst
    if {![string match *first_stage* [$inst getName]]} {
      lappend units $held
      set held {}
    }
  }
  if {[llength $held]} {
    error "scan_restitch: chain ends on a synchronizer first stage"
  }
  return $units
}

proc arrival {inst} {
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {![llength $pin]} {
    error "scan_restitch: [$inst getName] has no clock pin"
  }
  set time [get_property $pin arrival_min_rise]
  if {$time eq ""} {
    error "scan_restitch: [$inst getName] has no clock arrival"
  }
  return $time
}

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set moved 0
set orders {}
dict for {chain insts} $chains {
  set units [units_of $insts]
  set order {}
  for {set first 0} {$first < [llength $units]} {incr first $window} {
    # Flops on one clock leaf net share the tree down to that net, so a
    # shift path between two of them loses nothing to the derates. Each
    # window is ordered by leaf net, latest net first, and within a net by
    # falling arrival.
    set ranked {}
    set leaf_latest {}
    foreach unit [lrange $units $first [expr {$first + $window - 1}]] {
      set head [lindex $unit 0]
      set time [arrival $head]
      set leaf [[[$head findITerm CLK] getNet] getName]
      lappend ranked [list $unit $time $leaf]
      if {![dict exists $leaf_latest $leaf] || $time > [dict get $leaf_latest $leaf]} {
        dict set leaf_latest $leaf $time
      }
    }
    set keyed {}
    foreach entry $ranked {
      lassign $entry unit time leaf
      lappend keyed [list $unit [dict get $leaf_latest $leaf] $leaf $time]
    }
    foreach entry [lsort -real -decreasing -index 1 [lsort -real -decreasing -index 3 $keyed]] {
      lappend order {*}[lindex $entry 0]
    }
  }
  foreach old $insts new $order {
    if {$old ne $new} {
      incr moved
    }
  }
  dict set orders $chain $order
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# The chain's head net and the sink that carries its tail to scan_out (the
# port itself, or the buffer that the flow put in front of it) stay as they
# are; only the flops between them change places.
proc tail_sink {net port} {
  foreach bterm [$net getBTerms] {
    if {$bterm eq $port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] eq "CLOCK"} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach bterm [[$output getNet] getBTerms] {
          if {$bterm eq $port} {
            return $iterm
          }
        }
      }
    }
  }
  error "scan_restitch: no path from the chain's tail to [$port getName]"
}

file mkdir $::env(CAU_BUILD)/cts
set report [open $::env(CAU_BUILD)/cts/scan_chains.txt w]
puts $report "# chain position instance (written by flow/scan_restitch.tcl)"
set released {}
dict for {chain order} $orders {
  set insts [dict get $chains $chain]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net  [[[lindex $insts 0] findITerm SI] getNet]
  set sink [tail_sink [cau_scan_output_net [lindex $insts end]] $scan_out]
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $net} {
      lappend released [$si getNet]
      $si disconnect
      $si connect $net
    }
    set net [cau_scan_output_net $inst]
    puts $report "$chain $position [$inst getName]"
    incr position
  }
  if {[$sink getNet] ne $net} {
    $sink disconnect
    $sink connect $net
  }
}
close $report

# Repair buffers that drove only a moved SI pin now drive nothing
set removed 0
foreach net [lsort -unique $released] {
  set loads [llength [$net getBTerms]]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "NULL" && [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 912 "Scan chains reordered by clock leaf net and arrival in windows of $window flops, $moved flops moved, $removed buffers removed."
