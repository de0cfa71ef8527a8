# ============================================================================
# launch_advance.tcl : earlier launch clocks on the routed database
# ============================================================================
# After run r30's routed repair, 824 of the 872 endpoints that missed setup
# at SS (worst -60.0 ps) were launched by one register,
# u_fp_seq/issue_ready, which the tree clocked 318.8 ps into the cycle while
# the worst endpoint's register, in the memory port, was clocked at
# 255.6 ps. The register's own inputs had 550 ps to spare. Such a register
# is clocked earlier here: its clock pin leaves its leaf net for the net
# that drives the leaf buffer, and, if that is not yet enough, leaves the
# branch buffer too, for the tap's net. The buffer so passed no longer
# delays the launch, and the spare time of the register's own inputs pays
# for it; no clock gate is ever passed, so every register keeps its gating.
#
# The sign-off clocks check holds every register on a port path within 5%
# of the period (47 ps) of the mean register arrival at every corner, and
# in mode scan the scan enable puts every scan register on a port path; so
# no register is moved beyond BOUND ps of the mean at SS.
#
# A register is advanced when it launches at least MIN_ENDS of the failing
# endpoints, and by the fewest levels whose delays cover its worst slack
# plus the round's setup margin, as long as its inputs keep KEEP ps of
# setup slack. The gain of a level is the passed buffer's insertion at SS
# on the extraction that the round read (the mean of early and late
# arrival, as the SDC's clock_arrival procedures measure it). The changed
# clock nets are then timed on placement estimates, like every net that the
# round's repair changes, and routed again with them; the round's
# extraction shows the effect, and the hold repair that follows mends the
# paths that the earlier launch made short.

set ::cau_advance_levels {core_clk_leaf_* core_clk_branch_*}
set ::cau_advance_bound  40.0

# Mean register arrival of core_clk in ps at SS, as the SDC measures it
proc cau_advance_mean {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  if {![dict exists $means slow]} {
    error "launch advance: no register arrival at the slow corner"
  }
  return [expr {[dict get $means slow] * 1e12}]
}

# Clock arrival in ps at SS of a pin (mean of early and late)
proc cau_advance_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "launch advance: no pin $name"
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found core_clk slow]} {
    error "launch advance: $name has no core_clk arrival at SS"
  }
  return [expr {[dict get $found core_clk slow] * 1e12}]
}

# Worst setup slack at SS of the paths into an instance's data pins
proc cau_advance_input_slack {inst clock_pin} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $clock_pin && [$iterm getNet] ne "NULL"} {
      lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 1] {
    set slack [expr {[get_property $path slack]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc cau_launch_advance {min_ends setup_margin keep} {
  # Failing endpoints at SS by the register that launches them. Every
  # failing path counts, up to PATHS per endpoint, not only the worst: in
  # r31c the worst paths of one endpoint started at eight bits of one
  # register (u_attr_store/late_head), and advancing the worst bit alone
  # left the next bit's path within 0.3 ps of it.
  set paths 64
  set ends  [dict create]
  set worst [dict create]
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                  -endpoint_path_count $paths -slack_max 0] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set cell [get_cells -of_objects $start]
    set inst [get_full_name $cell]
    dict set cells $inst $cell
    set slack [expr {[get_property $path slack]}]
    dict set ends $inst [get_full_name [get_property $path endpoint]] 1
    if {![dict exists $worst $inst] || $slack < [dict get $worst $inst]} {
      dict set worst $inst $slack
    }
  }
  set count [dict create]
  dict for {inst end_set} $ends {
    dict set count $inst [dict size $end_set]
  }
  set mean [cau_advance_mean]
  set advanced 0
  set moves {}
  foreach inst_name [dict keys $count] {
    set ends [dict get $count $inst_name]
    if {$ends < $min_ends} {
      continue
    }
    set inst [sta::sta_to_db_inst [dict get $cells $inst_name]]
    if {$inst eq "NULL" || $inst eq ""} {
      error "launch advance: no instance $inst_name"
    }
    # Registers only: an SRAM keeps its clock window (flow/clock_trim.tcl)
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_iterm ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        set clock_iterm $iterm
      }
    }
    if {$clock_iterm eq "" || [$clock_iterm getNet] eq "NULL"} {
      utl::warn FLW 950 "Launch advance: $inst_name has no connected clock pin."
      continue
    }
    set clock_pin [[$clock_iterm getMTerm] getName]
    set need [expr {-[dict get $worst $inst_name] + $setup_margin}]
    set spare [expr {[cau_advance_input_slack $inst $clock_pin] - $keep}]
    # Climb through leaf and branch buffers while the gain falls short
    set net [$clock_iterm getNet]
    set arrival [cau_advance_arrival $inst_name/$clock_pin]
    set gain 0.0
    set passed {}
    while {$gain < $need} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      set buffer_name [$buffer getName]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      set level_ok 0
      foreach pattern $::cau_advance_levels {
        if {[string match $pattern $buffer_name]} {
          set level_ok 1
        }
      }
      if {!$level_ok} {
        break
      }
      set input [$buffer findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set step [expr {$arrival - [cau_advance_arrival $buffer_name/A] - $gain}]
      if {$gain + $step > $spare || $arrival - $gain - $step < $mean - $::cau_advance_bound} {
        break
      }
      set gain [expr {$gain + $step}]
      lappend passed $buffer_name
      set net [$input getNet]
    }
    utl::info FLW 951 [format "Launch advance: %s launches %d failing endpoints, worst %.1f ps, inputs' spare %.1f ps, clocked %.1f ps against the mean %.1f ps; passes {%s}, %.1f ps earlier at SS." \
      $inst_name $ends [dict get $worst $inst_name] $spare $arrival $mean [join $passed " "] $gain]
    if {[llength $passed]} {
      lappend moves [list $clock_iterm $net]
    }
  }
  # Every decision is taken on the timing read before the first change
  foreach move $moves {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
    incr advanced
  }
  utl::info FLW 952 "Launch advance: $advanced registers clocked earlier."
  return $advanced
}

# ----------------------------------------------------------------------------
# Later capture clocks
# ----------------------------------------------------------------------------
# The endpoints of those paths are wide registers (the memory port's vertex
# addresses, the matrix cache's reader slots) whose own outputs have time to
# spare. Such a register is clocked later: the failing registers of one leaf
# net whose launched paths keep KEEP ps beyond the added delay move behind a
# buffer of their own on that net, placed at their centre. Only registers
# on a leaf buffer's net move, never those behind a clock gate, and each at
# most once: a register that already sits behind such a buffer is left,
# and none whose arrival plus DELAY_PS would end beyond the bound.
proc cau_capture_delay {setup_margin keep delay_ps cell_name} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      continue
    }
    set cell [get_cells -of_objects $end]
    set name [get_full_name $cell]
    set slack [expr {[get_property $path slack]}]
    if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
      dict set ends $name [list $cell $slack]
    }
  }
  set mean [cau_advance_mean]
  set groups [dict create]
  set skipped 0
  set late 0
  dict for {name entry} $ends {
    lassign $entry cell slack
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      incr skipped
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      incr skipped
      continue
    }
    set net [$clock_iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match core_clk_leaf_* [[$driver getInst] getName]]
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      incr skipped
      continue
    }
    set launched ""
    foreach path [find_timing_paths -from [sta::find_pin $name/CLK] -path_delay max -corner slow -group_path_count 1] {
      set s [expr {[get_property $path slack]}]
      if {$launched eq "" || $s < $launched} {
        set launched $s
      }
    }
    if {$launched ne "" && $launched < $delay_ps + $keep} {
      incr skipped
      continue
    }
    if {[cau_advance_arrival $name/CLK] + $delay_ps > $mean + $::cau_advance_bound} {
      incr late
      continue
    }
    dict lappend groups [$net getName] [list $inst $clock_iterm]
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cell  [lindex [get_lib_cells */$cell_name] 0]
  set count 0
  set moved 0
  dict for {net_name members} $groups {
    set sx 0
    set sy 0
    set pins {}
    foreach member $members {
      lassign $member inst iterm
      set box [$inst getBBox]
      incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend pins [sta::find_pin "[$inst getName]/CLK"]
    }
    incr count
    set n [llength $members]
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr {double($sx) / $n / $dbu}] [expr {double($sy) / $n / $dbu}]] \
      -buffer_name core_clk_capture_$count -net_name core_clk_capture_net_$count
    incr moved $n
  }
  utl::info FLW 953 "Capture delay: [dict size $ends] failing endpoints, $moved registers on $count leaf nets moved behind a buffer each, $skipped left, $late left since they would end beyond the bound."
  return $moved
}
