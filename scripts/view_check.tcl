# ============================================================================
# view_check.tcl : timing views against flat timing of the block
# ============================================================================
# Run from any folder, one corner a session:
#   CAU_VIEWS=build/cau CAU_VIEW_CORNER=fast \
#     openroad -threads 4 -no_splash -exit scripts/view_check.tcl
# The flat block is timed from its clock ports without a driving cell and
# without derates, as write_timing_model writes the view. The earliest and
# latest register clock arrival of each clock must equal the view's
# min_clock_tree_path and max_clock_tree_path within the tolerance. Each
# clock-to-output arc, at its smallest load, is compared with the flat
# arrival at the port and printed without a verdict, since the view leaves
# out the wire between the port's driver and the port. Every line reads
#   view_check CORNER OBJECT EDGE VIEW_PS FLAT_PS DIFFERENCE_PS VERDICT
# and the last one gives the count and PASS or FAIL. The exit code is 1 for
# a clock path off by more than the tolerance and 2 for a figure that can't
# be read.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

set tolerance_ps 0.5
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
foreach file [list final.odb cau_$corner.spef cau.sdc cau_$corner.lib] {
  if {![file readable $views/$file]} {
    give_up "$views/$file can't be read"
  }
}

# ----------------------------------------------------------------------------
# Clock-to-output arcs of the view
# ----------------------------------------------------------------------------
# Read line by line: pin, direction, timing group, table name, index, values
set handle [open $views/cau_$corner.lib]
set arcs {}
set tree_paths {}
set pin {}
set output 0
set clock {}
set type {}
set table {}
set load {}
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
    set output 0
  } elseif {$line eq "direction : output;"} {
    set output 1
  } elseif {[string match "timing() *" $line]} {
    set clock {}
    set type {}
  } elseif {[regexp {^related_pin : "([^"]+)";} $line -> clock]} {
  } elseif {[regexp {^timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^(cell_rise|cell_fall)\(} $line -> table]} {
    set load {}
  } elseif {[regexp {^(\w+)\(} $line -> name] && $name ni {index_1 values}} {
    set table {}
  } elseif {[regexp {^index_1\("\s*([^,"]+)} $line -> load]} {
  } elseif {[regexp {^values\("\s*([^,"]+)} $line -> value]} {
    if {$type in {min_clock_tree_path max_clock_tree_path} && $table eq "cell_rise"} {
      dict set tree_paths $pin $type $value
    }
    if {$output && $type eq "rising_edge" && $table ne ""} {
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

# The routed constraints, with the ports undriven
set handle [open $views/cau.sdc]
set sdc [file tempfile sdc_path .sdc]
while {[gets $handle line] >= 0} {
  if {![string match "set_driving_cell *" $line]} {
    puts $sdc $line
  }
}
close $handle
close $sdc
if {[catch {read_sdc $sdc_path} message]} {
  give_up "read_sdc failed: $message"
}
file delete $sdc_path
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set sram_cells [get_lib_cells [lmap master $cau_sram_masters {string cat */ $master}]]

# The view carries no derate: the top applies its own
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -early 1.0 -cell_delay $sram_cells
set_timing_derate -late 1.0 -cell_delay $sram_cells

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
puts [format "view_check %s clock_tree_paths tolerance %.1f ps failures %d %s" $corner $tolerance_ps $failures \
  [expr {$failures ? "FAIL" : "PASS"}]]
exit [expr {$failures ? 1 : 0}]
