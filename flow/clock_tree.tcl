# ============================================================================
# clock_tree.tcl : core_clk trunk, taps, leaf drivers and gate clones
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set ::cau_tree_taps        8
set ::cau_tree_leaf_size   24
set ::cau_tree_leaf_span   40.0
set ::cau_tree_branch_size 12
set ::cau_tree_tap_size    8
set ::cau_tree_keepout     1.6

# Clock cells are taken in SLVT, which cuts each stage by about a fifth
set ::cau_tree_trunk_cell  BUFx24_ASAP7_75t_SL
set ::cau_tree_tap_cell    BUFx24_ASAP7_75t_SL

# Branch drivers by estimated load in fF. BUFx8 and BUFx10 take half the
# input capacitance of the larger buffers, which keeps the tap nets light.
set ::cau_tree_branch_buffers {
  30 BUFx8_ASAP7_75t_SL
  45 BUFx10_ASAP7_75t_SL
  1e9 BUFx16f_ASAP7_75t_SL
}

# Leaf drivers by estimated load in fF, smallest first
set ::cau_tree_leaf_buffers {
  10 BUFx4f_ASAP7_75t_SL
  16 BUFx6f_ASAP7_75t_SL
  24 BUFx8_ASAP7_75t_SL
  1e9 BUFx12f_ASAP7_75t_SL
}
set ::cau_tree_leaf_gates {
  8  ICGx2_ASAP7_75t_SL
  14 ICGx3_ASAP7_75t_SL
  20 ICGx4_ASAP7_75t_SL
  28 ICGx5_ASAP7_75t_SL
  1e9 ICGx8DC_ASAP7_75t_SL
}
# Gates in the place of a branch buffer, by estimated load in fF
set ::cau_tree_branch_gates {
  20 ICGx4_ASAP7_75t_SL
  30 ICGx5_ASAP7_75t_SL
  1e9 ICGx8DC_ASAP7_75t_SL
}
set ::cau_tree_pin_ff  0.55
set ::cau_tree_wire_ff 0.17

# SRAM clock depth, by instance pattern: the bank SRAMs have over 400 ps of
# setup slack at their inputs and are short of hold there, so they are
# clocked one stage early; the matrix, tag and ray SRAMs keep the register
# depth, since their inputs have under 100 ps of setup slack
set ::cau_tree_sram_level {
  u_attr_store/* early
  *              leaf
}
set ::cau_tree_sram_cell BUFx12f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
proc cau_tree_um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc cau_tree_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc cau_tree_blockages {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set margin $::cau_tree_keepout
    lappend boxes [list [expr {[cau_tree_um [$box xMin]] - $margin}] [expr {[cau_tree_um [$box yMin]] - $margin}] \
                        [expr {[cau_tree_um [$box xMax]] + $margin}] [expr {[cau_tree_um [$box yMax]] + $margin}]]
  }
  return $boxes
}

proc cau_tree_free {x y} {
  lassign $::cau_tree_core xlow ylow xhigh yhigh
  if {$x < $xlow + 1.0 || $x > $xhigh - 1.0 || $y < $ylow + 1.0 || $y > $yhigh - 1.0} {
    return 0
  }
  foreach box $::cau_tree_blocked {
    lassign $box bxlow bylow bxhigh byhigh
    if {$x > $bxlow && $x < $bxhigh && $y > $bylow && $y < $byhigh} {
      return 0
    }
  }
  return 1
}

# Free point nearest to a target
proc cau_tree_nearest {x y} {
  set best {}
  set best_cost 1e9
  for {set dx -40.0} {$dx <= 40.0} {set dx [expr {$dx + 0.5}]} {
    for {set dy -45.0} {$dy <= 45.0} {set dy [expr {$dy + 0.5}]} {
      set cost [expr {abs($dx) + abs($dy)}]
      if {$cost < $best_cost && [cau_tree_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
        set best_cost $cost
        set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 950 "No free point near $x $y for a clock buffer."
  }
  return $best
}

# Free point at equal wire length to two children, as short as possible
proc cau_tree_joint {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  set xmid [expr {($x1 + $x2) / 2.0}]
  lassign $::cau_tree_core xlow ylow xhigh yhigh
  set best {}
  set best_cost 1e9
  for {set x [expr {$xmid - 30.0}]} {$x <= $xmid + 30.0} {set x [expr {$x + 0.5}]} {
    for {set y [expr {$ylow + 1.0}]} {$y <= $yhigh - 1.0} {set y [expr {$y + 0.5}]} {
      set d1 [expr {abs($x - $x1) + abs($y - $y1)}]
      set d2 [expr {abs($x - $x2) + abs($y - $y2)}]
      set cost [expr {4.0 * abs($d1 - $d2) + $d1 + $d2}]
      if {$cost < $best_cost && [cau_tree_free $x $y]} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 951 "No free joint between $first and $second."
  }
  return $best
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
proc cau_tree_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 952 "No master $name."
  }
  return $master
}

proc cau_tree_buffer {name cell x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [cau_tree_master $cell] $name]
  $inst setLocation [cau_tree_dbu $x] [cau_tree_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $output
}

proc cau_tree_connect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc cau_tree_choose {table load} {
  foreach {limit cell} $table {
    if {$load <= $limit} {
      return $cell
    }
  }
}

# ----------------------------------------------------------------------------
# Clustering
# ----------------------------------------------------------------------------
# Items are {x y payload}. Each part is cut across its longer side until it
# holds at most size items and spans at most span um (half-perimeter).
proc cau_tree_extent {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc cau_tree_split {items size span} {
  set count [llength $items]
  lassign [cau_tree_extent $items] xlow ylow xhigh yhigh
  set width  [expr {$xhigh - $xlow}]
  set height [expr {$yhigh - $ylow}]
  if {$count <= 1 || ($count <= $size && $width + $height <= $span)} {
    return [list $items]
  }
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {int(round($count * ($parts / 2) / double($parts)))}]
  set cut [expr {max(1, min($count - 1, $cut))}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  return [concat [cau_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
                 [cau_tree_split [lrange $sorted $cut end] $size $span]]
}

proc cau_tree_centroid {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 0]}]
    set sy [expr {$sy + [lindex $item 1]}]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

proc cau_tree_load {items} {
  lassign [cau_tree_extent $items] xlow ylow xhigh yhigh
  set wire [expr {1.5 * ($xhigh - $xlow + $yhigh - $ylow) + 2.0 * sqrt([llength $items])}]
  return [expr {[llength $items] * $::cau_tree_pin_ff + $wire * $::cau_tree_wire_ff}]
}

proc cau_tree_pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [cau_tree_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [cau_tree_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
proc cau_tree_build {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set ::cau_tree_core [list [cau_tree_um [$core xMin]] [cau_tree_um [$core yMin]] \
                            [cau_tree_um [$core xMax]] [cau_tree_um [$core yMax]]]
  set ::cau_tree_blocked [cau_tree_blockages]
  lassign $::cau_tree_core xlow ylow xhigh yhigh
  set stretch [expr {($xhigh - $xlow) / $::cau_tree_taps}]
  set ymid [expr {($ylow + $yhigh) / 2.0}]

  # Sinks of the port net
  set port [$block findBTerm core_clk]
  set root_net [$port getNet]
  set groups [dict create]
  set gates [dict create]
  set srams {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend srams $iterm
    } elseif {[string match ICG* [$master getName]]} {
      set gclk [$inst findITerm GCLK]
      set registers {}
      foreach load [[$gclk getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend registers $load
        }
      }
      dict set gates [$inst getName] $inst
      dict set groups [$inst getName] $registers
    } else {
      dict lappend groups "" $iterm
    }
  }
  utl::info FLW 953 "core_clk: [llength [dict get $groups {}]] free registers, [dict size $gates] clock gates, [llength $srams] SRAMs."

  # Leaf clusters, by stretch and by gate
  set parts {}
  dict for {gate registers} $groups {
    set by_stretch [dict create]
    foreach iterm $registers {
      lassign [cau_tree_pin_point $iterm] x y
      set index [expr {min($::cau_tree_taps - 1, max(0, int(($x - $xlow) / $stretch)))}]
      dict lappend by_stretch $index [list $x $y $iterm]
    }
    foreach index [lsort -integer [dict keys $by_stretch]] {
      set items [dict get $by_stretch $index]
      lappend parts [list $index $gate $items [cau_tree_split $items $::cau_tree_leaf_size $::cau_tree_leaf_span]]
    }
  }

  # Leaf drivers. Free registers get a leaf buffer for each cluster. A gate
  # gets one clone for each stretch that holds its registers: where they fit
  # one cluster, the clone drives them as a leaf driver; otherwise it stands
  # in the place of a branch buffer, on the tap net, and drives a leaf
  # buffer for each cluster. One clone a cluster had put 718 clones on the
  # enables, whose long nets lost 120 ps at global route. Each gate's
  # largest part keeps the synthesized instance.
  set drivers [dict create]
  set tap_loads [dict create]
  set leaf_count 0
  set clone_count 0
  set biggest [dict create]
  set position 0
  foreach part $parts {
    lassign $part index gate items clusters
    if {$gate ne "" && (![dict exists $biggest $gate] || [llength $items] > [lindex [dict get $biggest $gate] 1])} {
      dict set biggest $gate [list $position [llength $items]]
    }
    incr position
  }
  set position -1
  foreach part $parts {
    incr position
    lassign $part index gate items clusters
    if {$gate eq ""} {
      foreach cluster $clusters {
        lassign [cau_tree_centroid $cluster] x y
        set name "core_clk_leaf_${index}_$leaf_count"
        set cell [cau_tree_choose $::cau_tree_leaf_buffers [cau_tree_load $cluster]]
        set net [cau_tree_buffer $name $cell $x $y $root_net]
        foreach item $cluster {
          cau_tree_connect [lindex $item 2] $net
        }
        lassign [cau_tree_pin_point [[$block findInst $name] findITerm A]] px py
        dict lappend drivers $index [list $px $py [[$block findInst $name] findITerm A]]
        incr leaf_count
      }
      continue
    }

    set single [expr {[llength $clusters] == 1}]
    if {$single} {
      set cell [cau_tree_choose $::cau_tree_leaf_gates [cau_tree_load $items]]
    } else {
      set cell [cau_tree_choose $::cau_tree_branch_gates [expr {[cau_tree_load [lmap cluster $clusters {
        concat [cau_tree_centroid $cluster] {}}]] + 1.2 * [llength $clusters]}]]
    }
    lassign [cau_tree_centroid $items] x y
    set original [dict get $gates $gate]
    if {[lindex [dict get $biggest $gate] 0] == $position} {
      set inst $original
      $inst swapMaster [cau_tree_master $cell]
      set net [[$inst findITerm GCLK] getNet]
    } else {
      set inst [odb::dbInst_create $block [cau_tree_master $cell] "${gate}_clone_$clone_count"]
      foreach pin {ENA SE} {
        [$inst findITerm $pin] connect [[$original findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[[[$original findITerm GCLK] getNet] getName]_clone_$clone_count"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      [$inst findITerm CLK] connect $root_net
      incr clone_count
    }
    $inst setLocation [cau_tree_dbu $x] [cau_tree_dbu $y]
    $inst setPlacementStatus PLACED
    if {$single} {
      foreach item $items {
        cau_tree_connect [lindex $item 2] $net
      }
      lassign [cau_tree_pin_point [$inst findITerm CLK]] px py
      dict lappend drivers $index [list $px $py [$inst findITerm CLK]]
    } else {
      foreach cluster $clusters {
        lassign [cau_tree_centroid $cluster] cx cy
        set name "core_clk_leaf_${index}_$leaf_count"
        set cell [cau_tree_choose $::cau_tree_leaf_buffers [cau_tree_load $cluster]]
        set leaf_net [cau_tree_buffer $name $cell $cx $cy $net]
        foreach item $cluster {
          cau_tree_connect [lindex $item 2] $leaf_net
        }
        incr leaf_count
      }
      dict lappend tap_loads $index [$inst findITerm CLK]
    }
    incr leaf_count
  }

  # SRAM clock pins, 25 fF each, on buffers of their own: a "leaf" SRAM
  # buffer joins a branch like a leaf driver, and an "early" one hangs on the
  # tap net, one stage ahead of the registers
  foreach iterm $srams {
    set name [[$iterm getInst] getName]
    set level leaf
    foreach {pattern chosen} $::cau_tree_sram_level {
      if {[string match $pattern [string map {\\ ""} $name]]} {
        set level $chosen
        break
      }
    }
    lassign [cau_tree_pin_point $iterm] x y
    set index [expr {min($::cau_tree_taps - 1, max(0, int(($x - $xlow) / $stretch)))}]
    lassign [cau_tree_nearest $x $y] bx by
    set buffer "core_clk_sram_$leaf_count"
    set net [cau_tree_buffer $buffer $::cau_tree_sram_cell $bx $by $root_net]
    cau_tree_connect $iterm $net
    set input [[$block findInst $buffer] findITerm A]
    if {$level eq "leaf"} {
      dict lappend drivers $index [list $bx $by $input]
    } else {
      dict lappend tap_loads $index $input
    }
    incr leaf_count
  }

  # Branches, and the taps of each stretch. A tap drives at most tap_size
  # branch buffers, branch-level gates and early SRAM buffers, so a stretch
  # has a tap for each group of them, placed among its loads.
  set taps {}
  set branch_count 0
  for {set index 0} {$index < $::cau_tree_taps} {incr index} {
    set items [expr {[dict exists $drivers $index] ? [dict get $drivers $index] : {}}]
    set loads {}
    foreach branch [cau_tree_split $items $::cau_tree_branch_size 1e9] {
      lassign [cau_tree_centroid $branch] bx by
      lassign [cau_tree_nearest $bx $by] bx by
      set load [expr {[cau_tree_load $branch] + 1.5 * [llength $branch]}]
      set cell [cau_tree_choose $::cau_tree_branch_buffers $load]
      set name "core_clk_branch_${index}_$branch_count"
      set net [cau_tree_buffer $name $cell $bx $by $root_net]
      foreach item $branch {
        cau_tree_connect [lindex $item 2] $net
      }
      lappend loads [list $bx $by [[$block findInst $name] findITerm A]]
      incr branch_count
    }
    if {[dict exists $tap_loads $index]} {
      foreach input [dict get $tap_loads $index] {
        lappend loads [concat [cau_tree_pin_point $input] [list $input]]
      }
    }
    set members {}
    foreach group [cau_tree_split $loads $::cau_tree_tap_size 1e9] {
      lassign [cau_tree_nearest {*}[cau_tree_centroid $group]] tx ty
      set name "core_clk_tap_${index}_[llength $members]"
      set tap_net [odb::dbNet_create $block ${name}_net]
      $tap_net setSigType CLOCK
      foreach item $group {
        cau_tree_connect [lindex $item 2] $tap_net
      }
      lappend members [list $tx $ty $tap_net $name $::cau_tree_tap_cell]
    }
    set center [cau_tree_centroid $members]
    lappend taps [concat $center [list $members]]
  }

  # Trunk: equal wire lengths from the center to every stretch
  set level 0
  set nodes $taps
  set trunk_nets {}
  while {[llength $nodes] > 1} {
    set parents {}
    foreach {first second} $nodes {
      lassign [cau_tree_joint [lrange $first 0 1] [lrange $second 0 1]] jx jy
      set name "core_clk_trunk_${level}_[llength $parents]"
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      lappend trunk_nets $net
      foreach child [list $first $second] {
        foreach member [lindex $child 2] {
          lassign $member mx my member_net member_name member_cell
          set inst [odb::dbInst_create $block [cau_tree_master $member_cell] $member_name]
          $inst setLocation [cau_tree_dbu $mx] [cau_tree_dbu $my]
          $inst setPlacementStatus PLACED
          [$inst findITerm A] connect $net
          [$inst findITerm Y] connect $member_net
        }
      }
      lappend parents [list $jx $jy [list [list $jx $jy $net $name $::cau_tree_trunk_cell]]]
    }
    set nodes $parents
    incr level
  }

  # Center of the trunk, fed straight from the port
  lassign [lindex $nodes 0 2 0] cx cy child_net child_name child_cell
  set inst [odb::dbInst_create $block [cau_tree_master $child_cell] $child_name]
  $inst setLocation [cau_tree_dbu $cx] [cau_tree_dbu $cy]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $child_net
  [$inst findITerm A] connect $root_net

  set leftover 0
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      incr leftover
    }
  }
  if {$leftover} {
    utl::error FLW 954 "$leftover loads are left on the core_clk port net."
  }
  utl::info FLW 955 "core_clk tree: [llength $taps] stretches, [llength [concat {*}[lmap tap $taps {lindex $tap 2}]]] taps, $branch_count branch buffers, $leaf_count leaf drivers, $clone_count gate clones."
  return $trunk_nets
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# Drivers whose loads see more than the limit at the slow corner are
# upsized one step a round. An earlier balancing pass that also downsized
# early drivers left 135.7 ps on register clock pins.
set ::cau_tree_ladders {
  {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
   BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
   ICGx8DC_ASAP7_75t_SL}
}
set ::cau_tree_slew_limit 65.0

proc cau_tree_step {inst} {
  set name [[$inst getMaster] getName]
  foreach ladder $::cau_tree_ladders {
    set index [lsearch -exact $ladder $name]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      $inst swapMaster [cau_tree_master [lindex $ladder [expr {$index + 1}]]]
      return 1
    }
  }
  return 0
}

proc cau_tree_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

proc cau_tree_repair_slew {} {
  set_propagated_clock [all_clocks]
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match core_clk_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
      lappend drivers $inst
    }
  }
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set worst 0.0
    set worst_driver -
    set resized 0
    foreach inst $drivers {
      set slew [cau_tree_load_slew $inst]
      if {$slew > $worst} {
        set worst $slew
        set worst_driver "[$inst getName] ([[$inst getMaster] getName])"
      }
      if {$slew > $::cau_tree_slew_limit} {
        incr resized [cau_tree_step $inst]
      }
    }
    utl::info FLW 956 [format "Clock slew round %d: worst %.1f ps after %s against %.1f ps, %d drivers upsized." \
      $round $worst $worst_driver $::cau_tree_slew_limit $resized]
    if {!$resized} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Name clashes
# ----------------------------------------------------------------------------
# A cell and a net of one name break every reader of the written netlist:
# Yosys stops with "Cannot add cell" (run r16, where each tree buffer's
# output net had the buffer's name). Returns the clock cells that clash.
proc cau_tree_name_clashes {} {
  set block [ord::get_db_block]
  set clashes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([string match core_clk_* $name] || [string match *_clone_* $name]) && [$block findNet $name] ne "NULL"} {
      lappend clashes $name
    }
  }
  return $clashes
}
