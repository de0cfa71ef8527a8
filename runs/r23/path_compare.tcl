# path_compare.tcl : one setup path of a routed database, on its extraction
#
# Reads the slow corner's libraries, the database CAU_DB and the SPEF
# CAU_SPEF (or, with CAU_GLOBAL_ROUTE naming a layer script such as
# flow/grt_pre.tcl in place of CAU_SPEF, routes the database globally in
# this session and takes global-route estimates), the flow's constraints
# with the built tree, and reports the
# path from u_intake/head_lookup[1] to u_mem_port/vertex_address[0][13]
# with each pin's arrival. Run from the project's root:
#   CAU_DB=... CAU_SPEF=... openroad -exit -no_init runs/r23/path_compare.tcl
# Table 5 of runs/r23_g3_full_flow.rst compares its report on r19's views
# (build/cau/final.odb, build/cau/cau_slow.spef) with r24's fix round 1
# (5_4_fix_1.odb, 5_4_fix_1_after.spef).
set global_route [expr {[info exists ::env(CAU_GLOBAL_ROUTE)] && $::env(CAU_GLOBAL_ROUTE) ne ""}]
foreach name [expr {$global_route ? {CAU_DB CAU_GLOBAL_ROUTE} : {CAU_DB CAU_SPEF}}] {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts stderr "path_compare: $name is not set or can't be read"
    exit 2
  }
}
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
read_db $::env(CAU_DB)
if {$global_route} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  source $::env(CAU_GLOBAL_ROUTE)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  read_spef $::env(CAU_SPEF)
}
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
set from [get_pins {u_intake/head_lookup\[1\]$_DFF_P_/CLK}]
set to   [get_pins {u_mem_port/vertex_address\[0\]\[13\]$_DFFE_PP_/D}]
if {[llength $from] != 1 || [llength $to] != 1} {
  puts stderr "path_compare: the path's ends are not in the database"
  exit 2
}
report_checks -path_delay max -fields {cap slew fanout input_pins nets} -digits 1 -from $from -to $to
