# ============================================================================
# port_buffer_distance.tcl : distance from each signal port to its buffer
# ============================================================================
# CAU_ODB names a routed database. Prints the ports whose buffer (the
# output's driver, the input's load) stands farther than CAU_DISTANCE um
# (Manhattan, pin to cell origin), and a count for each direction.
read_db $::env(CAU_ODB)
set limit [expr {[info exists ::env(CAU_DISTANCE)] ? $::env(CAU_DISTANCE) : 20.0}]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set counts [dict create input 0 output 0 input_far 0 output_far 0]
set far {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set direction [string tolower [$bterm getIoType]]
  if {$direction ni {input output}} {
    continue
  }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set worst 0.0
  set worst_inst -
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x / $units - $px) + abs($y / $units - $py)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_inst "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  dict incr counts $direction
  if {$worst > $limit} {
    dict incr counts ${direction}_far
    lappend far [list $worst [$bterm getName] $direction $worst_inst]
  }
}
foreach item [lsort -real -decreasing -index 0 $far] {
  lassign $item distance name direction inst
  puts [format "port_buffer_distance %-8s %-28s %7.1f um  %s" $direction $name $distance $inst]
}
puts "port_buffer_distance limit $limit um: [dict get $counts output_far] of [dict get $counts output] outputs, [dict get $counts input_far] of [dict get $counts input] inputs"
