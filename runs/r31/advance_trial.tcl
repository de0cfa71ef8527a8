# ============================================================================
# advance_trial.tcl : the clock moves of flow/launch_advance.tcl on r30's
# routed repair database (runs/r31_clock_moves.rst, section 2, Table 1)
# ============================================================================
# Run as: openroad -threads 4 -no_splash -exit runs/r31/advance_trial.tcl, with
# CAU_R30_RESULTS set to r30's results folder. Table 1's rows came from this script with
# one advance pass and no bound on the mean, then two passes and the capture
# delay without the bound, then the bounded version as committed in 152fa4c.
source scripts/libraries.tcl
cau_read_libraries {slow SS fast FF}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set R $::env(CAU_R30_RESULTS)
read_db $R/5_3_fillcell.odb
source /opt/signoff/sdc.tcl
read_sdc $R/5_1_grt.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $R/5_3_repair_after.spef
read_spef -corner fast $R/5_3_repair_after.spef
report_worst_slack -max -digits 1
source flow/launch_advance.tcl
cau_launch_advance 16 10 60
cau_launch_advance 16 10 60
report_worst_slack -max -digits 1
report_tns -digits 1
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
cau_capture_delay 10 40 25 BUFx4f_ASAP7_75t_SL
estimate_parasitics -placement
read_spef -corner slow $R/5_3_repair_after.spef
read_spef -corner fast $R/5_3_repair_after.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -digits 1 -group_path_count 3 -format end
report_checks -path_delay min -corner fast -digits 1 -group_path_count 5 -format end
report_checks -path_delay max -corner slow -digits 1 -format full_clock_expanded -group_path_count 1 -fields {fanout cap slew}
