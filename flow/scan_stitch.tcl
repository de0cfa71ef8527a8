# ============================================================================
# scan_stitch.tcl : stitch 16 scan chains by location
# ============================================================================
# Chains 0 to 14 hold the core_clk flops in horizontal bands, south to north,
# and chain 15 the fabric_clk flops. Each chain runs west along the upper half
# of its band and back east along the lower half, so that both ends lie near
# its ports on the east edge. SDFH has only QN, so every stage inverts.
source $::env(CAU_FLOW)/plan.tcl

set block [ord::get_db_block]
set plan  [cau_plan]
set core_chains 15

# ----------------------------------------------------------------------------
# Clock domain of each flop
# ----------------------------------------------------------------------------
# Follow the clock net back through clock gates and buffers to its port
proc clock_root {net} {
  if {[dict exists $::cau_clock_roots $net]} {
    return [dict get $::cau_clock_roots $net]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set input  [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  dict set ::cau_clock_roots $net $root
  return $root
}
set ::cau_clock_roots [dict create]

# ----------------------------------------------------------------------------
# Stitching units
# ----------------------------------------------------------------------------
# A synchronizer's first stage is always followed by its own second stage,
# so that no chain ends on it and it feeds no other flop.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The RTL drives each scan_out from a flop that holds zero; that flop ends its
# chain. A port tied low instead is rewired to the chain's last flop.
proc tail_flop {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    }
    if {![regexp {^(INV|BUF|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set tails {}
set tail_names {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "scan_stitch: scan_out\[$chain\] is missing"
  }
  set tail [tail_flop $bterm]
  lappend tails $tail
  if {$tail ne ""} {
    dict set tail_names [$tail getName] $chain
  }
}

set first_stages {}
set second_stages {}
set units {core_clk {} fabric_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $tail_names [$inst getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {core_clk fabric_clk}} {
    error "scan_stitch: [$inst getName] is clocked from '$root'"
  }
  set name [cau_name $inst]
  set sync ""
  foreach prefix [dict get $plan synchronizers] {
    if {[string first $prefix $name] == 0} {
      set sync $prefix
    }
  }
  set bit ""
  regexp {\[(\d+)\]} [string range $name [string length $sync] end] -> bit
  if {$sync ne "" && [string match "${sync}first_stage*" $name]} {
    dict set first_stages $sync,$bit $inst
  } elseif {$sync ne "" && [string match "${sync}sync_out*" $name]} {
    dict set second_stages $sync,$bit $inst
  } else {
    dict lappend units $root [list $inst]
  }
}
dict for {key first} $first_stages {
  if {![dict exists $second_stages $key]} {
    error "scan_stitch: synchronizer stage [$first getName] has no second stage"
  }
  set second [dict get $second_stages $key]
  set root [clock_root [[$first findITerm CLK] getNet]]
  dict lappend units $root [list $first $second]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

# Upper half westward, lower half eastward
proc snake {units} {
  set by_y [lsort -integer -index 2 [lmap unit $units {list $unit {*}[centre [lindex $unit 0]]}]]
  set half [expr {[llength $by_y] / 2}]
  set lower [lrange $by_y 0 [expr {$half - 1}]]
  set upper [lrange $by_y $half end]
  set order {}
  foreach entry [lsort -integer -decreasing -index 1 [lmap e $upper {list [lindex $e 0] [lindex $e 1]}]] {
    lappend order [lindex $entry 0]
  }
  foreach entry [lsort -integer -index 1 [lmap e $lower {list [lindex $e 0] [lindex $e 1]}]] {
    lappend order [lindex $entry 0]
  }
  return $order
}

set core_units [lsort -integer -index 2 [lmap unit [dict get $units core_clk] {list $unit {*}[centre [lindex $unit 0]]}]]
set core_units [lmap entry $core_units {lindex $entry 0}]
set core_total [flop_count $core_units]
set chains {}
set band {}
set filled 0
foreach unit $core_units {
  lappend band $unit
  incr filled [llength $unit]
  if {$filled >= ([llength $chains] + 1) * $core_total / double($core_chains) && [llength $chains] < $core_chains - 1} {
    lappend chains [snake $band]
    set band {}
  }
}
lappend chains [snake $band]
lappend chains [snake [dict get $units fabric_clk]]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

file mkdir $::env(CAU_BUILD)/place
set report [open $::env(CAU_BUILD)/place/scan_chains.txt w]
puts $report "# chain position instance (written by flow/scan_stitch.tcl)"
set dead {}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: ports of chain $chain are missing"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set position 0
  set tail [lindex $tails $chain]
  set order [lindex $chains $chain]
  if {$tail ne ""} {
    lappend order [list $tail]
  }
  foreach unit $order {
    foreach inst $unit {
      [$inst findITerm SI] connect $net
      set net [cau_scan_output_net $inst]
      puts $report "$chain $position [$inst getName]"
      incr position
    }
  }
  if {$tail ne ""} {
    continue
  }

  # A scan_out tied low: cut the tie loose and drive the port from the chain
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    lappend dead $old
  }
  $scan_out connect $net
}
close $report

# Remove the tie-offs that drove the scan outputs
set sources {}
foreach old $dead {
  set drivers {}
  set loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$old getBTerms]] > 0} {
    continue
  }
  foreach inst $drivers {
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend sources [$input getNet]
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $old
}
foreach source [lsort -unique $sources] {
  set iterms [$source getITerms]
  if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] && [llength [$source getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $source
  }
}

set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lappend lengths [expr {[flop_count [lindex $chains $chain]] + ([lindex $tails $chain] ne "")}]
}
utl::info FLW 906 "Stitched [llength $chains] scan chains of $lengths flops."

# ----------------------------------------------------------------------------
# Output buffers
# ----------------------------------------------------------------------------
# The flow buffers ports before the chains exist, so each scan_out gets its
# own buffer here, placed at the port, between the chain's tail and the pin
proc cau_port_buffer {bterm name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set buffered 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_out getNet]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
    continue
  }
  set inst [cau_port_buffer $scan_out "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  $scan_out disconnect
  $scan_out connect $port_net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $port_net
  incr buffered
}
utl::info FLW 907 "Buffered $buffered scan_out ports."

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------
# The scan_in nets are made here too, after the flow's port buffering, so
# each scan_in gets its own buffer at the port, between the pin and the
# chain's head (run r16 found scan_in[6] driving its first SI pin directly)
set buffered 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set loads [$net getITerms]
  set first [lindex $loads 0]
  if {[llength $loads] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
    continue
  }
  set inst [cau_port_buffer $scan_in "scan_in_buffer_$chain"]
  set head_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $head_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $head_net
  incr buffered
}
utl::info FLW 916 "Buffered $buffered scan_in ports."
