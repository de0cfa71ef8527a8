# ============================================================================
# stage_reports.tcl : timing by path class, region density, setup checks
# ============================================================================
source $::env(CAU_FLOW)/plan.tcl

# The calling hook names its stage; clocks are ideal before the tree
set stage  [expr {[info exists ::cau_stage] ? $::cau_stage : "place"}]
set clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated" : "ideal"}]
set block  [ord::get_db_block]
set folder $::env(CAU_BUILD)/$stage
file mkdir $folder
set out [open $folder/place_report.txt w]

proc say {text} {
  puts $text
  puts $::cau_report $text
}
set ::cau_report $out

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
# Every endpoint must be constrained once the chains are stitched
set setup_faults [cau_setup_faults]
if {[llength $::cau_tied_outputs]} {
  say "Outputs tied to a constant, with no path to time: $::cau_tied_outputs"
  say ""
}

# ----------------------------------------------------------------------------
# Timing by clock and by path class
# ----------------------------------------------------------------------------
proc slack_of {paths} {
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc worst {args} {
  set paths [find_timing_paths {*}$args -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
  return [slack_of $paths]
}

proc total_negative {args} {
  set sum 0.0
  set paths [find_timing_paths {*}$args -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
  foreach path $paths {
    set sum [expr {$sum + [get_property $path slack]}]
  }
  return [list [format %.1f $sum] [llength $paths]]
}

say "Report after $stage, slow corner (SS), derated, $clocks clocks"
say ""
say [format "%-28s %10s %12s %10s" "clock" "WNS ps" "TNS ps" "failing"]
foreach clock {core_clk fabric_clk} {
  lassign [total_negative -to [get_clocks $clock]] tns failing
  say [format "%-28s %10s %12s %10s" $clock [worst -to [get_clocks $clock]] $tns $failing]
}
say ""

set registers [all_registers -clock_pins]
set inputs    [all_inputs -no_clocks]
say [format "%-28s %10s" "path class" "WNS ps"]
say [format "%-28s %10s" "input to register" [worst -from $inputs]]
say [format "%-28s %10s" "register to output" [worst -from $registers -to [all_outputs]]]

set data_pins [all_registers -data_pins]
foreach unit [lsort [dict keys [dict get [cau_plan] units]]] {
  set prefixes [cau_unit_prefixes $unit]
  set ends {}
  foreach pin $data_pins {
    set name [get_full_name $pin]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend ends $pin
        break
      }
    }
  }
  if {[llength $ends]} {
    say [format "%-28s %10s" "register to $unit" [worst -from $registers -to $ends]]
  }
}
say ""
say "Hold, fast corner, $clocks clocks: [slack_of [find_timing_paths -path_delay min -corner fast -group_path_count 1]] ps"
say ""

# ----------------------------------------------------------------------------
# Area, utilization and region density
# ----------------------------------------------------------------------------
proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[cau_microns [$master getWidth]] * [cau_microns [$master getHeight]]}]
}

set core [$block getCoreArea]
set core_area [expr {[cau_microns [$core dx]] * [cau_microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $inst]}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $inst]}]
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr vt $flavour
  }
}
say [format "Cells %d, cell area %.0f um2, macros %.0f um2, core %.0f um2" $cells $cell_area $macro_area $core_area]
say [format "Utilization %.1f%% of the core less the macros" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
say [format "Vt mix: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * [dict get $vt L] / $cells}] [expr {100.0 * [dict get $vt R] / $cells}] \
  [expr {100.0 * [dict get $vt SL] / $cells}]]
say ""

say [format "%-18s %6s %10s %10s %10s %9s %9s" region fence "area um2" "free um2" "cells um2" density outside]
foreach plan_region [dict get [cau_plan] regions] {
  set boxes {}
  set free 0.0
  foreach box [dict get $plan_region boxes] {
    lassign $box x0 y0 x1 y1
    lappend boxes [list [cau_dbu $x0] [cau_dbu $y0] [cau_dbu $x1] [cau_dbu $y1]]
    set free [expr {$free + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set total $free
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set mbox [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set dx [expr {min($x1, [$mbox xMax]) - max($x0, [$mbox xMin])}]
      set dy [expr {min($y1, [$mbox yMax]) - max($y0, [$mbox yMin])}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free - [cau_microns $dx] * [cau_microns $dy]}]
      }
    }
  }
  set inside 0.0
  set outside 0
  set prefixes [dict get $plan_region prefixes]
  set nested {}
  foreach other [dict get [cau_plan] regions] {
    foreach prefix [dict get $other prefixes] {
      foreach own $prefixes {
        if {$prefix ne $own && [string first $own $prefix] == 0} {
          lappend nested $prefix
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [list [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}] \
      [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]] x y
    set within 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set within 1
        break
      }
    }
    if {$within} {
      set inside [expr {$inside + [area_of $inst]}]
    } elseif {[cau_under $inst $prefixes] && ![cau_under $inst $nested]} {
      incr outside
    }
  }
  say [format "%-18s %6s %10.0f %10.0f %10.0f %8.1f%% %9d" [dict get $plan_region name] \
    [expr {[dict get $plan_region fence] ? "yes" : "no"}] $total $free $inside \
    [expr {100.0 * $inside / $free}] $outside]
}
say ""

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
close $out
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $folder/worst_paths.txt
report_checks -path_delay max -corner slow -from [all_inputs -no_clocks] -group_path_count 3 \
  -digits 1 > $folder/worst_input_paths.txt
report_checks -path_delay max -corner slow -to [all_outputs] -group_path_count 3 \
  -digits 1 > $folder/worst_output_paths.txt

if {[llength $setup_faults]} {
  foreach line $setup_faults {
    puts "CHECK_SETUP: $line"
  }
  error "stage_reports: check_setup found [llength $setup_faults] problems"
}
