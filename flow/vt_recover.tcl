# ============================================================================
# vt_recover.tcl : SLVT cells with time to spare back to LVT, in place
# ============================================================================
# The specification allows at most 25% of the cells in SLVT (section 7,
# design figures), and every repair of the flow swaps cells to SLVT: run
# r30 left 25.9% after its routed repair, before the fix stage swapped
# more. This step runs on the routed database that the fix stage leaves,
# with the extraction of its last round. Logic cells in SLVT whose output
# pins keep more than SLACK_FLOOR ps of setup slack at SS are swapped to
# their LVT twin, the most spare first, until the share is SHARE_TARGET%.
# A twin has the same footprint and pins, so no wire changes; each swap is
# timed again before it is made, so that swaps on one path add up against
# the floor and not against the slack read before the first. After the
# swaps the worst slack is read from the paths, since report_worst_slack
# read -475 ps in that session on a block whose worst path, and whose fresh
# reading, stayed at -60.0 ps. The clock
# network keeps its SLVT cells (specification, section 6.1).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CAU_FLOW)/incremental.tcl

set share_target 24.5
set slack_floor  60.0

load_design 5_route.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(CAU_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The last fix round's extraction is that of 5_route.odb
set spefs [lsort -dictionary [glob -nocomplain $::env(RESULTS_DIR)/5_4_fix_*_after.spef]]
if {![llength $spefs]} {
  error "vt recover: no extraction of a fix round"
}
cau_read_spef [lindex $spefs end]

# Cells of the clock network: buffers, inverters and clock gates reached
# from the clock ports through their clock inputs
proc cau_clock_cells {block ports} {
  set found [dict create]
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "vt recover: no clock port $port"
    }
    lappend nets [$bterm getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $found [$inst getName]] || ![regexp {^(BUF|INV|ICG)} $master]} {
        continue
      }
      if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      dict set found [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

proc cau_pin_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc cau_worst_setup {} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set clock_cells [cau_clock_cells $block {core_clk fabric_clk}]
set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  if {![string match *_ASAP7_75t_SL $name]} {
    continue
  }
  incr slvt
  if {[dict exists $clock_cells [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set slack [cau_pin_slack $inst]
  if {$slack ne "" && $slack > $slack_floor} {
    lappend candidates [list $inst $slack]
  }
}
set needed [expr {$slvt - int(floor($share_target * $cells / 100.0))}]
utl::info FLW 960 [format "SLVT share %.2f%% (%d of %d cells, %d in the clock network); %d SLVT cells above %.0f ps, %d to swap for %.1f%%." \
  [expr {100.0 * $slvt / $cells}] $slvt $cells [dict size $clock_cells] [llength $candidates] $slack_floor [expr {max(0, $needed)}] $share_target]

set before [cau_worst_setup]
set swapped 0
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  if {$swapped >= $needed} {
    break
  }
  set inst [lindex $candidate 0]
  set slack [cau_pin_slack $inst]
  if {$slack eq "" || $slack <= $slack_floor} {
    continue
  }
  set twin [get_lib_cells -quiet */[regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] _ASAP7_75t_L]]
  if {![llength $twin]} {
    continue
  }
  # Through the timer, so that the slack read for the next cell counts
  # this swap
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      break
    }
  }
  replace_cell [get_cells -of_objects $output] [lindex $twin 0]
  incr swapped
}
set slvt [expr {$slvt - $swapped}]
utl::info FLW 961 [format "%d cells swapped to LVT; SLVT share %.2f%%." $swapped [expr {100.0 * $slvt / $cells}]]
utl::info FLW 962 [format "Worst setup slack %.1f ps before the swaps, %.1f ps after." $before [cau_worst_setup]]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
