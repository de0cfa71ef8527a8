# ============================================================================
# pins.tcl : cau pin placement by group, edge and data-flow order
# ============================================================================
source $::env(CAU_FLOW)/plan.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]
set plan  [cau_plan]

# North and south pins sit on M5 tracks, east and west pins on M4 tracks
set track_layer    {N M5 S M5 E M4 W M4}
set track_offset   0.012
set track_pitch    0.048
set pin_length     0.20
set pin_width      0.024

# Hooks run inside a procedure, so the taken tracks live in the global scope
set ::cau_pin_taken [dict create]

proc nearest_free_track {edge position offset pitch} {
  set index [expr {round(($position - $offset) / $pitch)}]
  for {set step 0} {$step < 1000} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      if {![dict exists $::cau_pin_taken $edge,$candidate]} {
        dict set ::cau_pin_taken $edge,$candidate 1
        return [expr {$offset + $candidate * $pitch}]
      }
    }
  }
  error "pins: no free track near $position on edge $edge"
}

set die_x1 [cau_microns [$die xMax]]
set die_y1 [cau_microns [$die yMax]]
set placed 0

foreach group [dict get $plan pins] {
  set edge  [dict get $group edge]
  set ports [dict get $group ports]
  set from  [dict get $group from]
  set to    [dict get $group to]
  set step  [expr {($to - $from) / [llength $ports]}]
  set layer [dict get $track_layer $edge]

  set index 0
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      error "pins: port $port of group '[dict get $group name]' is not in the design"
    }
    set along [nearest_free_track $edge [expr {$from + ($index + 0.5) * $step}] $track_offset $track_pitch]
    incr index
    switch $edge {
      N { set location [list $along $die_y1]; set size [list $pin_width $pin_length] }
      S { set location [list $along 0.0];     set size [list $pin_width $pin_length] }
      E { set location [list $die_x1 $along]; set size [list $pin_length $pin_width] }
      W { set location [list 0.0 $along];     set size [list $pin_length $pin_width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
  incr placed [llength $ports]
}

# Every port must have found a place
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] belongs to no pin group"
  }
}
utl::info FLW 901 "Placed $placed pins in [llength [dict get $plan pins]] groups."
