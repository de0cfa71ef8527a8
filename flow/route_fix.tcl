# ============================================================================
# route_fix.tcl : last repair on the routed database, routed incrementally
# ============================================================================
# The routed repair stage routes every net again, and that alone moves
# slack and slew: in run r18 its 20% slew margin put a BUFx24 on a net of
# 107 loads, and after routing every net again setup read -53.3 ps and hold
# -5.0 ps. This stage repairs what is left on the routed database with the
# repair stage's extraction, and routes only the changed nets and their
# surroundings, so that every other net keeps its wires and its parasitics.
#
# The database is never extracted here before it is written: extraction
# drops the router's patches, and the router's incremental run in r17 (on a
# database extracted in the same session) counted 2,992,692 violations and
# ended on signal 11.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CAU_FLOW)/plan.tcl
source $::env(CAU_FLOW)/incremental.tcl
source $::env(CAU_FLOW)/incremental_route.tcl
source $::env(CAU_FLOW)/clock_trim.tcl
source $::env(CAU_FLOW)/launch_advance.tcl
source $::env(CAU_FLOW)/wire_repeat.tcl
source $::env(CAU_FLOW)/buffer_bypass.tcl
source $::env(CAU_FLOW)/hold_mend.tcl
set ::cau_stage fix

# Round ROUND reads the database and extraction that the round before it
# wrote (the repair stage's for round 1) and writes 5_4_fix_ROUND.odb and
# its extraction; the Makefile runs rounds until one meets setup and hold
set round $::env(CAU_FIX_ROUND)
if {$round == 1} {
  set in_odb  5_3_fillcell.odb
  set in_spef $::env(RESULTS_DIR)/5_3_repair_after.spef
} else {
  set in_odb  5_4_fix_[expr {$round - 1}].odb
  set in_spef $::env(RESULTS_DIR)/5_4_fix_[expr {$round - 1}]_after.spef
}
set out $::env(RESULTS_DIR)/5_4_fix_$round

load_design $in_odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(CAU_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_fix {when} {
  source $::env(CAU_FLOW)/stage_reports.tcl
  file rename -force $::env(CAU_BUILD)/fix/place_report.txt $::env(CAU_BUILD)/fix/${when}_$::round.txt
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# ----------------------------------------------------------------------------
# Parasitics of the routed database
# ----------------------------------------------------------------------------
# The round before extracted this database after writing it. Nets that the
# repair below changes take placement estimates; every other net keeps its
# extracted parasitics.
# Placement estimates are taken after the incremental router has started,
# as in the routed repair: taken before it, every repair step stopped on
# EST-0104 (inconsistent parasitics state).
file mkdir $::env(CAU_BUILD)/fix
cau_read_spef $in_spef
report_fix before

log_cmd remove_fillers
cau_snapshot
source $::env(CAU_FLOW)/grt_pre.tcl
log_cmd global_route -start_incremental
log_cmd estimate_parasitics -placement
cau_read_spef $in_spef

# ----------------------------------------------------------------------------
# High-fanout nets on failing paths
# ----------------------------------------------------------------------------
# In r18 every failing path crossed one net of 107 loads whose routed wire
# took 136 to 170 ps to its farthest load, and the resizer, which estimates
# a net again from placement as soon as a cell on it changes, saw a small
# part of that and left setup at -37.5 ps. A signal net of more than
# MIN_LOADS loads whose driver misses setup is therefore split by location:
# its loads, sorted along the longer side of their spread, go in groups of
# GROUP, each behind a buffer at the group's centre.
proc cau_split_fanout {min_loads group cell_name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cell  [lindex [get_lib_cells */$cell_name] 0]
  set split 0
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $min_loads} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $min_loads} {
      continue
    }
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set slack [get_property [sta::find_pin $name] slack_max]
    if {$slack eq "" || $slack >= 0} {
      continue
    }
    set points {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set groups [expr {int(ceil(double([llength $points]) / $group))}]
    set size   [expr {int(ceil(double([llength $points]) / $groups))}]
    for {set first 0} {$first < [llength $points]} {incr first $size} {
      set part [lrange $points $first [expr {$first + $size - 1}]]
      set sx 0
      set sy 0
      set pins {}
      foreach point $part {
        lassign $point x y iterm
        incr sx $x
        incr sy $y
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      incr count
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {double($sx) / [llength $part] / $dbu}] [expr {double($sy) / [llength $part] / $dbu}]] \
        -buffer_name fanout_split_$count -net_name fanout_split_net_$count
    }
    incr split
    utl::info FLW 993 "Net [$net getName] ([llength $loads] loads, driver slack [format %.1f $slack] ps) split in $groups groups."
  }
  utl::info FLW 994 "$split high-fanout nets split, $count buffers."
}
cau_split_fanout 48 24 BUFx6f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Buffer runs on failing paths
# ----------------------------------------------------------------------------
# A failing load at the end of a run of buffers gets a buffer of its own at
# the run's earliest useful tap (flow/buffer_bypass.tcl). On r32's
# databases this took the estimate from -31.7 to -18.3 ps after round 1
# (TNS -524.8 to -701.6 ps) and from -27.0 to -11.8 ps after round 2 (TNS
# -60.0 to -58.2 ps), and left a hold miss of 7.7 to 8.7 ps at FF on the
# ray store's chip enable for the hold repair below
# (runs/r33_reset_edges.rst).
cau_bypass_buffer_runs 10 BUFx12f_ASAP7_75t_SL buffer_bypass_$round

# ----------------------------------------------------------------------------
# Long wires on failing paths
# ----------------------------------------------------------------------------
# A load more than 40 um from its driver whose wire takes more than 20 ps
# at SS on a failing path gets a repeater halfway (flow/wire_repeat.tcl).
# On r31c's second-round database (setup -19.3 ps), this cut 14 wires
# and took the estimate to +11.0 ps (runs/r32/advance_trial.tcl).
cau_repeat_long_wires 20 40 BUFx12f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Launch and capture clocks
# ----------------------------------------------------------------------------
# Registers that launch many failing paths and whose inputs have time to
# spare are clocked earlier, twice, since the paths that the first pass
# uncovers start elsewhere; then failing registers whose own paths have
# time to spare are clocked later (flow/launch_advance.tcl). On r30's routed
# repair with the wires of the moved clock pins left out, this took the
# estimate from -60.0 to -40.9 ps and the TNS from -21,757.7 to -2,451.7 ps.
# The first round, with hundreds of failing endpoints, advances the
# registers that launch 16 of them or more; later rounds, with few left,
# every register that launches one.
set min_ends [expr {$round == 1 ? 16 : 1}]
foreach pass {1 2} {
  cau_launch_advance $min_ends 10 60
}
cau_capture_delay 10 40 25 BUFx4f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew and capacitance without margin, so that only the pins over their
# limits change, and a repeater for each load pin still over its slew limit
# (flow/wire_repeat.tcl); then setup with a margin of 10 ps for the
# rerouted nets, and hold
#
# The setup repair is threshold swaps alone. A second repair with every
# move stopped on GRT-0703 at its first move in r24, r30 and both rounds of
# r31c, and in r31c it left a buffer's input without a driver each time
# (u_intake/place11660 in round 1, rebuffer17790 on the enable of the
# intake's skid gate clone 22 in round 2), which the sign-off structure
# check found in the routed netlist. Without buffer removal it ran on r30's
# routed repair (trial, runs/r31_clock_moves.rst) but read the estimate
# worse at every move, from -36.0 to -50.3 ps in its first ten.
set setup_margin 10
set hold_margin  3
if {[catch {log_cmd repair_design -verbose} message]} {
  utl::warn FLW 985 "repair_design stopped: $message"
}
cau_repeat_slew BUFx12f_ASAP7_75t_SL slew_repeat_$round
if {[catch {log_cmd repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -max_passes 10 -verbose} message]} {
  utl::warn FLW 985 "repair_timing stopped: $message"
}
cau_repair_hold $hold_margin $setup_margin {986 987}

# Every input pin of a cell keeps a driven net: a repair stopped inside a
# move can leave one open
proc cau_undriven_pins {block} {
  set found {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        if {[$net getFirstOutput] ne "NULL"} {
          continue
        }
        set driven 0
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            set driven 1
          }
        }
        if {$driven} {
          continue
        }
      }
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}
set undriven [cau_undriven_pins $block]
if {[llength $undriven]} {
  error "fix: [llength $undriven] input pins without a driver after the repair: [lrange $undriven 0 9]"
}

# ----------------------------------------------------------------------------
# SRAM clock offsets
# ----------------------------------------------------------------------------
# After the repair, whose view of the clock nets is their extraction: a
# resized clock cell would be timed on placement estimates of its nets
# (flow/clock_trim.tcl)
cau_clock_trim

set cells_file ${out}_cells.txt
set rewire [cau_cells_to_reroute ${out}_changes.txt ${out}_all.txt $cells_file {988 989}]
cau_destroy_changed_wires $rewire {}
cau_release_around $cells_file 0.3
log_cmd global_route -end_incremental -congestion_report_file ${out}_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed routing of the nets without wires
# ----------------------------------------------------------------------------
cau_route_changed ${out}_drc.rpt ${out}_maze.log 3

check_antennas -report_file ${out}_antennas.log
if {![design_is_routed]} {
  error "fix: the database has unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill, supplies, and the database before extraction
# ----------------------------------------------------------------------------
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $out.odb

cau_extract ${out}_after.spef
report_fix after

# The worst setup and hold slack of the round (in ps, over every path group
# and both corners) and its pins over their slew limit, for the Makefile's
# loop
proc cau_worst {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "fix: no $delay path to report"
  }
  return [format %.1f $worst]
}
set file [open ${out}_slack.txt w]
puts $file "[cau_worst max] [cau_worst min] [sta::max_slew_violation_count]"
close $file
