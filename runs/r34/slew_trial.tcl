# ============================================================================
# slew_trial.tcl : slew repeat on r33's fix round
# ============================================================================
# Run as: openroad -threads 4 -no_splash -exit runs/r34/slew_trial.tcl,
# with CAU_R33_RESULTS set to r33's results folder. The new nets are timed
# on placement estimates, every other net on the round's extraction.
source scripts/libraries.tcl
cau_read_libraries {slow SS fast FF}
set R $::env(CAU_R33_RESULTS)
read_db $R/5_4_fix_1.odb
read_sdc $R/5_1_grt.sdc
set_propagated_clock [all_clocks]
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_spef -corner slow $R/5_4_fix_1_after.spef
read_spef -corner fast $R/5_4_fix_1_after.spef
set pins {place15008/A place14998/A u_fp_seq/place14999/A u_intake/_11218_/A u_intake/_11221_/A place14997/A}

proc report_trial {pins} {
  report_check_types -max_slew -violators -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  foreach pin $pins {
    puts [format "%-24s slew %6.1f ps  setup %6.1f ps  hold %6.1f ps" $pin \
      [get_property [get_pins $pin] slew_max] [get_property [get_pins $pin] slack_max] \
      [get_property [get_pins $pin] slack_min]]
  }
}

report_trial $pins
source flow/wire_repeat.tcl
cau_repeat_slew BUFx12f_ASAP7_75t_SL slew_trial
report_trial $pins
