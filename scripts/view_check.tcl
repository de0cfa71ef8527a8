# ============================================================================
# view_check.tcl : timing views against flat timing of the block
# ============================================================================
# Run from any folder, one corner a session:
#   CAU_VIEWS=build/cau CAU_VIEW_CORNER=fast \
#     openroad -threads 4 -no_splash -exit scripts/view_check.tcl
# The flat block is timed in the views' mode by the project's own mode
# file, from its ports without a driving cell and without derates, as
# write_timing_model writes the view. The earliest and latest register clock
# arrival of each clock must equal the view's min_clock_tree_path and
# max_clock_tree_path within the tolerance, and so must each input's setup
# and hold arc to each clock, scan_en included, where an arc that only one
# side has fails. The mode's SDC beside the views must hold the mode file's
# exceptions and case analysis and no other. Each
# clock-to-output arc, at its smallest load, is compared with the flat
# arrival at the port and printed without a verdict, since the view leaves
# out the wire between the port's driver and the port. Every line reads
#   view_check CORNER OBJECT EDGE VIEW_PS FLAT_PS DIFFERENCE_PS VERDICT
# and the last one gives the count and PASS or FAIL. The exit code is 1 for
# a clock path or input arc off by more than the tolerance or missing on
# one side, or an exception that differs, and 2 for a figure that can't be
# read.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

set tolerance_ps 0.5
# The views carry mode scan (flow/abstract.tcl)
set view_mode scan
set corner_files {slow SS fast FF}
source scripts/libraries.tcl

proc give_up {message} {
  puts "view_check - - error - - - FAIL"
  puts stderr "view_check: $message"
  exit 2
}

if {![info exists ::env(CAU_VIEWS)] || ![info exists ::env(CAU_VIEW_CORNER)]} {
  give_up "set CAU_VIEWS and CAU_VIEW_CORNER"
}
set views  $::env(CAU_VIEWS)
set corner $::env(CAU_VIEW_CORNER)
if {![dict exists $corner_files $corner]} {
  give_up "no corner $corner"
}
foreach file [list final.odb cau_$corner.spef cau_$view_mode.sdc cau_$corner.lib] {
  if {![file readable $views/$file]} {
    give_up "$views/$file can't be read"
  }
}

# ----------------------------------------------------------------------------
# Arcs of the view
# ----------------------------------------------------------------------------
# Read line by line: pin, direction, timing group, table name, index, values
set handle [open $views/cau_$corner.lib]
set arcs {}
set tree_paths {}
set input_arcs {}
set pin {}
set input 0
set output 0
set clock {}
set type {}
set table {}
set load {}
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
    set input 0
    set output 0
  } elseif {$line eq "direction : input;"} {
    set input 1
  } elseif {$line eq "direction : output;"} {
    set output 1
  } elseif {[string match "timing() *" $line]} {
    set clock {}
    set type {}
  } elseif {[regexp {^related_pin : "([^"]+)";} $line -> clock]} {
  } elseif {[regexp {^timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
    set load {}
  } elseif {[regexp {^(\w+)\(} $line -> name] && $name ni {index_1 values}} {
    set table {}
  } elseif {[regexp {^index_1\("\s*([^,"]+)} $line -> load]} {
  } elseif {[regexp {^values\("\s*([^,"]+)} $line -> value]} {
    if {$type in {min_clock_tree_path max_clock_tree_path} && $table eq "cell_rise"} {
      dict set tree_paths $pin $type $value
    }
    if {$input && [regexp {^(setup|hold)_(rising|falling)$} $type -> check edge] && $table ne ""} {
      if {$edge ne "rising" || $clock eq ""} {
        give_up "$type arc of $pin to '$clock' can't be compared"
      }
      set key [list $pin $clock $check]
      if {![dict exists $input_arcs $key] || $value > [dict get $input_arcs $key]} {
        dict set input_arcs $key $value
      }
    }
    if {$output && $type eq "rising_edge" && [string match cell_* $table]} {
      if {$clock eq "" || $load eq ""} {
        give_up "$table of $pin has no related pin or load index"
      }
      lappend arcs [list $pin $clock [string range $table 5 end] $load $value]
    }
    set table {}
  }
}
close $handle
if {![llength $arcs]} {
  give_up "no clock-to-output arc in cau_$corner.lib"
}
if {![dict size $tree_paths]} {
  give_up "no clock tree path in cau_$corner.lib"
}

# ----------------------------------------------------------------------------
# Flat block
# ----------------------------------------------------------------------------
if {[catch {cau_corner_libraries [dict get $corner_files $corner]} files]} {
  give_up $files
}
foreach file $files {
  read_liberty $file
}
if {[catch {read_db $views/final.odb} message]} {
  give_up "read_db failed: $message"
}
if {[catch {read_spef $views/cau_$corner.spef} message]} {
  give_up "read_spef failed: $message"
}

# The mode's own constraints on the built tree, as sign-off reads them, and
# not the hand-off copy under test. The ECO keeps its patched copy beside
# its views.
set mode_file constraints/$view_mode.sdc
if {[file exists $views/constraints/$view_mode.sdc]} {
  set mode_file $views/constraints/$view_mode.sdc
}

# set_driving_cell and set_input_delay are made no-ops while the file is
# read, since the view is written without port drive and write_timing_model
# sets the input budgets aside. The global names are replaced, because the
# file calls them there.
foreach command {set_driving_cell set_input_delay} {
  rename ::$command ::sdc_$command
  proc ::$command {args} {}
}
set ::clock_tree_built 1
set read_failed [catch {read_sdc $mode_file} message]
foreach command {set_driving_cell set_input_delay} {
  rename ::$command {}
  rename ::sdc_$command ::$command
}
if {$read_failed} {
  give_up "read_sdc $mode_file failed: $message"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Exceptions of the hand-off constraints
# ----------------------------------------------------------------------------
# The mode's SDC beside the views must hold exactly the mode file's
# exceptions and case analysis, and none of the flow's own
proc exception_lines {path} {
  set handle [open $path]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_case_analysis|set_disable_timing)\M} $line]} {
      lappend lines [regsub -all {\s+} [string trim $line] " "]
    }
  }
  return [lsort $lines]
}

set written [file tempfile written_path .sdc]
close $written
write_sdc -no_timestamp $written_path
set expected [exception_lines $written_path]
file delete $written_path
set handoff [exception_lines $views/cau_$view_mode.sdc]
set sdc_failures 0
foreach line $expected {
  if {$line ni $handoff} {
    puts "view_check $corner cau_$view_mode.sdc lacks: $line"
    incr sdc_failures
  }
}
foreach line $handoff {
  if {$line ni $expected} {
    puts "view_check $corner cau_$view_mode.sdc adds: $line"
    incr sdc_failures
  }
}
puts [format "view_check %s cau_%s.sdc exceptions mode %d hand-off %d differing %d %s" $corner $view_mode \
  [llength $expected] [llength $handoff] $sdc_failures [expr {$sdc_failures ? "FAIL" : "PASS"}]]

set_clock_latency -source 0 [all_clocks]
set sram_cells [get_lib_cells [lmap master $cau_sram_masters {string cat */ $master}]]

# The view carries no derate: the top applies its own
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -early 1.0 -cell_delay $sram_cells
set_timing_derate -late 1.0 -cell_delay $sram_cells
set_timing_derate -early 1.0 -cell_check $sram_cells
set_timing_derate -late 1.0 -cell_check $sram_cells

# ----------------------------------------------------------------------------
# Clock tree paths
# ----------------------------------------------------------------------------
set failures 0
dict for {clock types} $tree_paths {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    give_up "the view has a clock tree path for $clock, which is no clock of the block"
  }
  set low 1e9
  set high -1e9
  foreach pin [get_pins -of [all_registers -clock $clock] -filter "is_clock"] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      give_up "no arrival at [get_full_name $pin]"
    }
    set low  [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
  }
  foreach {type flat} [list min_clock_tree_path $low max_clock_tree_path $high] {
    if {![dict exists $types $type]} {
      give_up "no $type for $clock in cau_$corner.lib"
    }
    set value [dict get $types $type]
    set difference [expr {$value - $flat}]
    set verdict pass
    if {abs($difference) > $tolerance_ps} {
      set verdict FAIL
      incr failures
    }
    puts [format "view_check %-5s %-28s %-4s %9.2f %9.2f %+9.2f %s" $corner $clock:$type rise $value $flat $difference $verdict]
  }
}

# ----------------------------------------------------------------------------
# Clock-to-output arcs
# ----------------------------------------------------------------------------
# Printed only: a port whose worst path starts at an input port is counted
# and not compared, since that path has its own arc in the view
set compared 0
set skipped 0
set worst 0.0
set worst_port -
foreach arc $arcs {
  lassign $arc pin clock edge load value
  set port [get_ports $pin]
  set_load $load $port
  set end [lindex [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] 0]
  if {$end eq ""} {
    give_up "no path to $pin"
  }
  set start [get_property $end startpoint]
  if {[get_property $start is_port] || [get_name [get_property $end startpoint_clock]] ne $clock} {
    incr skipped
    continue
  }
  set flat [get_property [lindex [get_property $end points] end] arrival]
  set difference [expr {$value - $flat}]
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_port $pin
  }
  puts [format "view_check %-5s %-28s %-4s %9.2f %9.2f %+9.2f -" $corner $pin $edge $value $flat $difference]
  incr compared
}
puts [format "view_check %s clock_to_output arcs %d compared %d from_input_ports %d worst %+.2f ps at %s (printed, not judged)" \
  $corner [llength $arcs] $compared $skipped $worst $worst_port]

# ----------------------------------------------------------------------------
# Setup and hold arcs of the inputs
# ----------------------------------------------------------------------------
# Each input is launched with no delay, and each arc is worked out as
# write_timing_model does it: data arrival less the capturing clock's
# latency plus the check for setup, the reverse for hold, the largest over
# the path ends of each clock. The worst slack of a clock's group is its
# largest margin, since the launch and capture edges are the same for
# every end in the group.
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock [lindex [all_clocks] 0] $inputs
set flat_arcs {}
foreach port $inputs {
  set name [get_full_name $port]
  foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 1] {
    set target [$end target_clk]
    if {$target eq "NULL" || $target eq ""} {
      continue
    }
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    set latency [expr {[$end target_clk_delay] * 1e12}]
    set margin  [expr {[$end margin] * 1e12}]
    if {[$end min_max] eq "max"} {
      set check setup
      set value [expr {$arrival - $latency + $margin}]
    } else {
      set check hold
      set value [expr {$latency - $arrival + $margin}]
    }
    set key [list $name [get_name $target] $check]
    if {![dict exists $flat_arcs $key] || $value > [dict get $flat_arcs $key]} {
      dict set flat_arcs $key $value
    }
  }
}
if {![dict size $flat_arcs]} {
  give_up "no setup or hold path from an input in flat timing"
}

set arc_failures 0
set missing 0
set extra 0
foreach key [lsort -unique [concat [dict keys $flat_arcs] [dict keys $input_arcs]]] {
  lassign $key name clock check
  set object $name:$clock
  if {![dict exists $input_arcs $key]} {
    puts [format "view_check %-5s %-28s %-5s %9s %9.2f %9s FAIL missing" $corner $object $check - [dict get $flat_arcs $key] -]
    incr missing
    continue
  }
  if {![dict exists $flat_arcs $key]} {
    puts [format "view_check %-5s %-28s %-5s %9.2f %9s %9s FAIL extra" $corner $object $check [dict get $input_arcs $key] - -]
    incr extra
    continue
  }
  set value [dict get $input_arcs $key]
  set flat [dict get $flat_arcs $key]
  set difference [expr {$value - $flat}]
  set verdict pass
  if {abs($difference) > $tolerance_ps} {
    set verdict FAIL
    incr arc_failures
  }
  puts [format "view_check %-5s %-28s %-5s %9.2f %9.2f %+9.2f %s" $corner $object $check $value $flat $difference $verdict]
}
set input_failures [expr {$arc_failures + $missing + $extra}]
puts [format "view_check %s input_arcs view %d flat %d missing %d extra %d off %d tolerance %.1f ps %s" \
  $corner [dict size $input_arcs] [dict size $flat_arcs] $missing $extra $arc_failures $tolerance_ps \
  [expr {$input_failures ? "FAIL" : "PASS"}]]

set failures [expr {$failures + $input_failures + $sdc_failures}]
puts [format "view_check %s clock_tree_paths, input_arcs and exceptions tolerance %.1f ps failures %d %s" $corner $tolerance_ps $failures \
  [expr {$failures ? "FAIL" : "PASS"}]]
exit [expr {$failures ? 1 : 0}]
