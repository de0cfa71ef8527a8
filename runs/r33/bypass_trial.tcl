# ============================================================================
# bypass_trial.tcl : buffer-run bypass on a fix round of r32
# ============================================================================
# Run as: openroad -threads 4 -no_splash -exit runs/r33/bypass_trial.tcl,
# with CAU_R32_RESULTS set to r32's results folder and CAU_TRIAL_ROUND to
# the round whose database and extraction are read (1 or 2). The new nets
# are timed on placement estimates, every other net on the round's
# extraction.
source scripts/libraries.tcl
cau_read_libraries {slow SS fast FF}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set R $::env(CAU_R32_RESULTS)
set round $::env(CAU_TRIAL_ROUND)
read_db $R/5_4_fix_$round.odb
source /opt/signoff/sdc.tcl
read_sdc $R/5_1_grt.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $R/5_4_fix_${round}_after.spef
read_spef -corner fast $R/5_4_fix_${round}_after.spef
report_checks -path_delay max -corner slow -digits 1 -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -slack_max 0.0
report_tns -digits 1
source flow/buffer_bypass.tcl
cau_bypass_buffer_runs 10 BUFx12f_ASAP7_75t_SL bypass_trial
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_spef -corner slow $R/5_4_fix_${round}_after.spef
read_spef -corner fast $R/5_4_fix_${round}_after.spef
report_checks -path_delay max -corner slow -digits 1 -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
report_tns -digits 1
report_checks -path_delay min -corner fast -digits 1 -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
report_checks -path_delay max -corner slow -digits 1 -format full_clock_expanded -group_path_count 1 -fields {fanout cap slew}
