# ============================================================================
# clock_trial.tcl : a clock cell resized in place on a routed database,
#                   extracted again and measured
# ============================================================================
# Run from the project's root:
#   CAU_DB=build/cau/final.odb CAU_EDITS="core_clk_branch_2_10 BUFx10_ASAP7_75t_SL" \
#   CAU_SPEF_OUT=/tmp/trial.spef openroad -no_splash -exit -threads 3 runs/r25/clock_trial.tcl
# CAU_EDITS is a list of instance and master pairs (empty: no change). The
# cells keep their place and the wires stay as routed, so the extraction
# is that of the routed wires with the new cells' pins. Prints the SRAM
# clock offset of u_matrix_cache/u_rows_01 (ahead of the mean register
# arrival, as scripts/clock_report.tcl measures it), the slew and arrival
# at a few clock pins, and the worst setup and hold slack over both
# corners. Exits 2 on a missing database, an unknown cell or master, or a
# pin without a core_clk arrival.

proc give_up {message} {
  puts stderr "clock_trial: $message"
  exit 2
}
foreach name {CAU_DB CAU_SPEF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "set $name"
  }
}
if {![file readable $::env(CAU_DB)]} {
  give_up "database $::env(CAU_DB) can't be read"
}
set edits [expr {[info exists ::env(CAU_EDITS)] ? $::env(CAU_EDITS) : ""}]

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach pattern [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_$pattern
    }
  }
  foreach master {fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
    read_liberty -corner $corner $library_dir/$master.lib
  }
}
read_db $::env(CAU_DB)
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]

foreach {inst master} $edits {
  if {[get_cells -quiet $inst] eq "" || [get_lib_cells -quiet */$master] eq ""} {
    give_up "no cell $inst or master $master"
  }
  replace_cell $inst [lindex [get_lib_cells */$master] 0]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(CAU_SPEF_OUT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CAU_SPEF_OUT)
}

lassign [::clock_arrival::measure core_clk] name pins means
proc arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
  if {![dict exists $found core_clk]} {
    give_up "$pin has no core_clk arrival"
  }
  return [dict get $found core_clk]
}
set found [arrival u_matrix_cache/u_rows_01/u_macro/clk]
puts [format "clock_trial edits {%s}: u_rows_01 offset SS %.1f ps, FF %.1f ps" $edits \
  [expr {([dict get $means slow] - [dict get $found slow]) * 1e12}] \
  [expr {([dict get $means fast] - [dict get $found fast]) * 1e12}]]
foreach pin {{u_attr_store/g_bank[0].u_bank/g_entry[3].u_gate/u_icg/CLK}
             {u_attr_store/g_bank[1].u_bank/g_entry[5].u_gate/u_icg/CLK}
             {u_intake/g_slice[5].u_in_gate/u_icg_clone_7/CLK}} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set found [arrival $pin]
  puts [format "clock_trial %-58s slew FF %.1f ps, arrival SS %.1f ps, FF %.1f ps" $pin \
    [$vertex slew_scenes_string rise [sta::find_scene fast] max 0 3] \
    [expr {[dict get $found slow] * 1e12}] [expr {[dict get $found fast] * 1e12}]]
}
puts [format "clock_trial worst setup %s ps, hold %s ps" \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
