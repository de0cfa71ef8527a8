# ============================================================================
# advance_trial.tcl : long-wire repeaters, then launch advance at one
# failing endpoint or more, on the
# database and extraction of r31c's first fix round (runs/r32_*.rst)
# ============================================================================
# Run as: openroad -threads 8 -no_splash -exit runs/r32/advance_trial.tcl, with
# CAU_R31_RESULTS set to r31c's results folder and CAU_TRIAL_ROUND to the
# round whose database and extraction are read (1 or 2), and CAU_TRIAL_MIN_PS
# to the wire delay above which a wire is cut.
source scripts/libraries.tcl
cau_read_libraries {slow SS fast FF}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set R $::env(CAU_R31_RESULTS)
set round $::env(CAU_TRIAL_ROUND)
read_db $R/5_4_fix_$round.odb
source /opt/signoff/sdc.tcl
read_sdc $R/5_1_grt.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $R/5_4_fix_${round}_after.spef
read_spef -corner fast $R/5_4_fix_${round}_after.spef
report_checks -path_delay max -corner slow -digits 1 -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -slack_max 0.0
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
source flow/wire_repeat.tcl
cau_repeat_long_wires $::env(CAU_TRIAL_MIN_PS) 40 BUFx12f_ASAP7_75t_SL
estimate_parasitics -placement
read_spef -corner slow $R/5_4_fix_${round}_after.spef
read_spef -corner fast $R/5_4_fix_${round}_after.spef
report_checks -path_delay max -corner slow -digits 1 -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
source flow/launch_advance.tcl
cau_launch_advance 1 10 60
cau_launch_advance 1 10 60
cau_capture_delay 10 40 25 BUFx4f_ASAP7_75t_SL
estimate_parasitics -placement
read_spef -corner slow $R/5_4_fix_${round}_after.spef
read_spef -corner fast $R/5_4_fix_${round}_after.spef
report_checks -path_delay max -corner slow -digits 1 -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
report_checks -path_delay min -corner fast -digits 1 -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
report_checks -path_delay max -corner slow -digits 1 -format full_clock_expanded -group_path_count 1 -fields {fanout cap slew}
