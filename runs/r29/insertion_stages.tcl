# ============================================================================
# insertion_stages.tcl : core_clk insertion by tree stage at SS
# ============================================================================
# CAU_CLOCK_DB names a routed database with cau_slow.spef beside it
set root [file normalize [file join [file dirname [info script]] ../..]]
cd $root
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach pattern [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                        OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                        SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $library_dir/asap7sc7p5t_$pattern
  }
}
foreach master {fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
  read_liberty $library_dir/$master.lib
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
