# ============================================================================
# sram_delay_trial.tcl : a later clock at the ray store's SRAM, on the
# database and extraction of r32's first fix round (runs/r32_wire_repeats.rst)
# ============================================================================
# Run as: openroad -threads 4 -no_splash -exit runs/r32/sram_delay_trial.tcl,
# with CAU_R32_RESULTS set to r32's results folder. One buffer of the cell
# CAU_TRIAL_CELL goes in front of the SRAM's clock pin, at the pin; the
# new net is timed on placement estimates, every other net on the round's
# extraction.
source scripts/libraries.tcl
cau_read_libraries {slow SS fast FF}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set R $::env(CAU_R32_RESULTS)
read_db $R/5_4_fix_1.odb
source /opt/signoff/sdc.tcl
read_sdc $R/5_1_grt.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $R/5_4_fix_1_after.spef
read_spef -corner fast $R/5_4_fix_1_after.spef
set sram u_pending/u_ray_store/u_macro
proc sram_report {sram} {
  report_checks -to [get_pins $sram/ce_in] -path_delay max -corner slow -digits 1 -format end
  report_checks -from [get_pins $sram/clk] -path_delay max -corner slow -digits 1 -format end
  report_checks -to [get_pins $sram/wd_in*] -path_delay min -corner fast -digits 1 -format end -group_path_count 3
  report_checks -to [get_pins $sram/addr_in*] -path_delay min -corner fast -digits 1 -format end -group_path_count 3
  foreach corner {slow fast} {
    report_checks -to [get_pins $sram/ce_in] -path_delay max -corner $corner -format full_clock_expanded -digits 1
  }
}
sram_report $sram
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
set pin [sta::find_pin $sram/clk]
set iterm [sta::sta_to_db_pin $pin]
lassign [$iterm getAvgXY] ok x y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -buffer_cell [lindex [get_lib_cells */$::env(CAU_TRIAL_CELL)] 0] -load_pins [list $pin] \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name core_clk_sram_delay -net_name core_clk_sram_delay_net
estimate_parasitics -placement
read_spef -corner slow $R/5_4_fix_1_after.spef
read_spef -corner fast $R/5_4_fix_1_after.spef
puts "after: one $::env(CAU_TRIAL_CELL) in front of $sram/clk"
sram_report $sram
