# ============================================================================
# insertion_stages.tcl : core_clk insertion by tree stage at SS
# ============================================================================
# CAU_CLOCK_DB names a database; a cau_slow.spef beside it is read, and
# otherwise placement estimates are taken. CAU_STAGE_PINS lists the
# register clock pins to walk back from.
set root [file normalize [file join [file dirname [info script]] ../..]]
cd $root
source scripts/libraries.tcl
foreach file [cau_corner_libraries SS] {
  read_liberty $file
}
set database $::env(CAU_CLOCK_DB)
read_db $database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set spef [file dirname $database]/cau_slow.spef
if {[file readable $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]

# Stage by stage to sample registers: rising clock arrival at each input pin
proc stages {pin_name} {
  set pin [get_pins $pin_name]
  set chain {}
  while {1} {
    set arrival [get_property $pin arrival_max_rise]
    lappend chain [list [get_full_name $pin] [get_name [get_lib_cells -of [get_cells -of $pin]]] $arrival]
    set net [get_nets -of $pin]
    set driver [get_pins -of $net -filter "direction==output"]
    if {$driver eq ""} {
      break
    }
    set inst [get_cells -of $driver]
    set input [lindex [get_pins -of $inst -filter "direction==input"] 0]
    foreach candidate [get_pins -of $inst -filter "direction==input"] {
      if {[get_name $candidate] eq "CLK" || [get_name $candidate] eq "A"} {
        set input $candidate
      }
    }
    set pin $input
  }
  puts "insertion_stages $pin_name"
  set previous 0.0
  foreach item [lreverse $chain] {
    lassign $item name cell arrival
    puts [format "  %-70s %-24s %8.1f %+7.1f" $name $cell $arrival [expr {$arrival - $previous}]]
    set previous $arrival
  }
}
foreach pin $::env(CAU_STAGE_PINS) {
  stages $pin
}
