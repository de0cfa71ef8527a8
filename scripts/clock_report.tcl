# ============================================================================
# clock_report.tcl : clock tree figures and bounds of a placed database
# ============================================================================
# Run from any folder:
#   CAU_CLOCK_DB=build/flow/results/asap7/cau/base/4_cts.odb \
#     openroad -threads 3 -no_splash -exit scripts/clock_report.tcl
# Every line reads
#   clock_report CLOCK CORNER FIGURE OBJECT VALUE LIMIT VERDICT
# with "-" for a field that does not apply, and the last one gives the
# number of broken bounds and PASS or FAIL. The exit code is 1 for a broken
# bound and 2 for a figure that can't be measured (a Tcl error also exits
# non-zero). The placed database 3_place.odb has no tree and must fail.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set clocks          {core_clk fabric_clk}
# The typical corner is where the clock-pin slew aim applies (specification,
# section 6.1, Table 12); every other figure is given at all three corners
set corners         {slow fast typical}
set corner_files    {slow SS fast FF typical TT}
source scripts/libraries.tcl
set sram_masters    $cau_sram_masters
set sram_count      12
set port_spread_pct 5.0
# SRAM clock offset ahead of the mean register arrival, by instance: the
# banks are clocked one stage early, the others at the register depth. The
# specification (section 6.1, Table 11) states the offsets at the slow
# corner, so they are judged there; the fast corner's figure is printed
# unjudged (one stage there is about 20 ps, the lower end of the window).
set sram_judged_corner slow
set sram_windows {
  u_attr_store/* {20.0 60.0}
  *              {-20.0 20.0}
}
set typical_slew    60.0
set tree_fanout     64
set local_paths     2000
set local_skew      30.0
set insertion_aim   200.0
set hold_share_pct  5.0
# Inputs whose paths keep no clock budget in mode func: the scan enable is
# held there, and the core reset is bounded without clock latency
set unbudgeted_inputs {scan_en core_rst_n}

set failures 0

proc emit {clock corner figure object value {limit -} {verdict -}} {
  puts [format "clock_report %-10s %-7s %-22s %-52s %10s %10s %s" \
    $clock $corner $figure $object $value $limit $verdict]
}

proc judge {clock corner figure object value low high} {
  set verdict pass
  if {$value < $low || $value > $high} {
    set verdict FAIL
    incr ::failures
  }
  set limit [expr {$low == -1e9 ? [format "<=%.1f" $high] : [format "%.0f..%.0f" $low $high]}]
  emit $clock $corner $figure $object [format %.1f $value] $limit $verdict
}

proc give_up {message} {
  puts "clock_report - - error - [string map {" " _} $message] - FAIL"
  puts stderr "clock_report: $message"
  exit 2
}

# ----------------------------------------------------------------------------
# Database, libraries and parasitics
# ----------------------------------------------------------------------------
if {[info exists ::env(CAU_CLOCK_DB)] && $::env(CAU_CLOCK_DB) ne ""} {
  set database $::env(CAU_CLOCK_DB)
} elseif {[info exists argv] && [llength $argv]} {
  set database [lindex $argv 0]
} else {
  give_up "no database: set CAU_CLOCK_DB"
}
if {![file readable $database]} {
  give_up "database $database can't be read"
}

set corner_tags {}
foreach corner $corners {
  dict set corner_tags $corner [dict get $corner_files $corner]
}
if {[catch {cau_read_libraries $corner_tags} message]} {
  give_up $message
}

if {[catch {read_db $database} message]} {
  give_up "read_db failed: $message"
}

# Clock wires on M5, as the tree was built. A routed database in a views
# folder takes the SPEF extracted beside it at every corner, since the kit
# has one set of extraction rules. With CAU_CLOCK_GLOBAL_ROUTE naming a
# layer script (such as flow/grt_pre.tcl), the database is routed globally
# in this session and takes global-route estimates, which shows the routed
# layers of the tree before detailed routing. Any other database takes
# placement estimates.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set spef [file dirname $database]/cau_slow.spef
if {[info exists ::env(CAU_CLOCK_GLOBAL_ROUTE)] && $::env(CAU_CLOCK_GLOBAL_ROUTE) ne ""} {
  set layer_script [file normalize $::env(CAU_CLOCK_GLOBAL_ROUTE)]
  if {[catch {source $layer_script; global_route -allow_congestion} message]} {
    give_up "global route failed: $message"
  }
  estimate_parasitics -global_routing
  puts "clock_report parasitics: global-route estimates, $layer_script"
} elseif {[file readable $spef]} {
  foreach corner $corners {
    if {[catch {read_spef -corner $corner $spef} message]} {
      give_up "read_spef failed: $message"
    }
  }
  puts "clock_report parasitics: extracted, $spef"
} else {
  estimate_parasitics -placement
  puts "clock_report parasitics: placement estimates"
}

# Port budgets in the SDC count from the built tree
set ::clock_tree_built 1
if {[catch {source constraints/flow.sdc} message]} {
  give_up "constraints/flow.sdc failed: $message"
}
set_propagated_clock [all_clocks]
if {[info commands ::clock_arrival::measure] eq ""} {
  give_up "the SDC did not load the clock arrival procedures"
}

# ----------------------------------------------------------------------------
# Clock network by clock
# ----------------------------------------------------------------------------
# Buffers and clock gates are followed from the port. A tree is built when
# the port drives buffers alone and no net of the network has more than
# tree_fanout loads.
set block [ord::get_db_block]
set gated_net {}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    give_up "no port $clock"
  }
  set port_sinks 0
  set widest 0
  set widest_net -
  set queue [list [list [$port getNet] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set next_gated [expr {$gated || [string match ICG* $master]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $next_gated]
          }
        }
      } elseif {$net eq [$port getNet]} {
        incr port_sinks
      }
    }
    dict set gated_net [$net getName] $gated
    if {$loads > $widest} {
      set widest $loads
      set widest_net [$net getName]
    }
  }
  judge $clock - port_net_sinks $clock $port_sinks -1e9 0
  judge $clock - widest_clock_net [string map {\\ ""} $widest_net] $widest -1e9 $tree_fanout
}

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------
# Arrivals are midway between early and late, at the active edge, as the
# port budgets of the SDC use them. Clock gates and macros are no sinks.
set measured {}
foreach clock $clocks {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    give_up "$clock has no propagated register arrival"
  }
  dict set measured $clock [list $pins $means]
}

# Port registers, with the unbudgeted inputs and the clock ports left out
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $unbudgeted_inputs} {
    lappend port_inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin direction] ne "input"} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

proc arrival_ps {pins pin corner} {
  return [expr {[dict get $pins $pin $corner] * 1e12}]
}

foreach clock $clocks {
  lassign [dict get $measured $clock] pins means
  set period [get_property [get_clocks $clock] period]
  set port_bound [expr {$port_spread_pct / 100.0 * $period}]
  foreach corner $corners {
    if {![dict exists $means $corner]} {
      give_up "$clock has no arrival at corner $corner"
    }
    set mean [expr {[dict get $means $corner] * 1e12}]
    set low 1e9
    set high -1e9
    set spread 0.0
    set spread_pin -
    set ports 0
    set gated_sum 0.0
    set gated_count 0
    set free_sum 0.0
    set free_count 0
    dict for {pin corner_times} $pins {
      set time [arrival_ps $pins $pin $corner]
      set low  [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
      set inst [$pin instance]
      if {[dict exists $port_registers [get_full_name $inst]]} {
        incr ports
        if {abs($time - $mean) > $spread} {
          set spread [expr {abs($time - $mean)}]
          set spread_pin [get_full_name $pin]
        }
      }
      set db_net [[sta::sta_to_db_pin $pin] getNet]
      if {$db_net ne "NULL" && [dict exists $gated_net [$db_net getName]] && [dict get $gated_net [$db_net getName]]} {
        set gated_sum [expr {$gated_sum + $time}]
        incr gated_count
      } else {
        set free_sum [expr {$free_sum + $time}]
        incr free_count
      }
    }
    emit $clock $corner registers - [dict size $pins]
    emit $clock $corner insertion_min_ps - [format %.1f $low]
    emit $clock $corner insertion_mean_ps - [format %.1f $mean] [expr {$clock eq "core_clk" && $corner eq "slow" ? "~$insertion_aim" : "-"}]
    emit $clock $corner insertion_max_ps - [format %.1f $high]
    emit $clock $corner skew_ps - [format %.1f [expr {$high - $low}]]
    if {$gated_count && $free_count} {
      emit $clock $corner gated_minus_free_ps - \
        [format %.1f [expr {$gated_sum / $gated_count - $free_sum / $free_count}]]
    }
    if {!$ports} {
      give_up "$clock has no port registers"
    }
    emit $clock $corner port_registers - $ports
    judge $clock $corner port_spread_ps $spread_pin $spread -1e9 $port_bound
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins against the register mean
# ----------------------------------------------------------------------------
# ----------------------------------------------------------------------------
# Local skew and hold buffers
# ----------------------------------------------------------------------------
# Clock skew on the worst setup path of each of the worst endpoints between
# two core_clk registers, SRAMs included: the launch clock arrival less the
# capture clock arrival less the reconvergence credit, with the 5% derates
# on the unshared clock paths. The STA's clk_skew of a path end also adds
# the clock's setup uncertainty (a path from a register to itself reads
# the 30 ps uncertainty and nothing else), and that uncertainty is a margin
# for jitter and the tree's estimate, not skew, so it is set to zero for
# this measure; being the same on every core_clk path, it changes no path's
# rank. Runs up to r18 counted it and so read 30 ps high.
set launch  [all_registers -clock core_clk -clock_pins]
set capture [all_registers -clock core_clk -data_pins]
set_clock_uncertainty -setup 0 [get_clocks core_clk]
# A register's path to itself shares the whole clock path, so it must read
# about 0: the check of the measure
set self_skew ""
set self_register {u_fp_seq/u_recip/remainder\[7\]$_DFF_P_}
foreach path_end [find_timing_paths -path_delay max -corner [lindex $corners 0] -group_path_count 1 \
                    -from [get_cells $self_register] -to [get_pins $self_register/D]] {
  set self_skew [expr {abs([$path_end clk_skew]) * 1e12}]
}
if {$self_skew eq "" || $self_skew > 1.0} {
  give_up "a register's path to itself reads a local skew of '$self_skew' ps, not about 0"
}
foreach corner $corners {
  set worst 0.0
  set worst_end -
  set counted 0
  foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count $local_paths \
                      -endpoint_path_count 1 -from $launch -to $capture] {
    set skew [expr {abs([$path_end clk_skew]) * 1e12}]
    incr counted
    if {$skew > $worst} {
      set worst $skew
      set worst_end [get_full_name [$path_end pin]]
    }
  }
  if {!$counted} {
    give_up "no core_clk register path at corner $corner"
  }
  emit core_clk $corner local_paths - $counted
  judge core_clk $corner local_skew_ps $worst_end $worst -1e9 $local_skew
}

set cells 0
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
emit core_clk - hold_buffers - $hold_buffers
judge core_clk - hold_buffer_pct - [expr {100.0 * $hold_buffers / max(1, $cells)}] -1e9 $hold_share_pct

lassign [dict get $measured core_clk] pins means
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $sram_masters} {
    continue
  }
  incr srams
  set name [string map {\\ ""} [$inst getName]]
  set pin [sta::find_pin "[$inst getName]/clk"]
  if {$pin eq "NULL" || $pin eq ""} {
    give_up "$name has no clk pin"
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found core_clk]} {
    give_up "$name/clk has no core_clk arrival"
  }
  foreach corner $corners {
    set offset [expr {([dict get $means $corner] - [dict get $found core_clk $corner]) * 1e12}]
    foreach {pattern window} $sram_windows {
      if {[string match $pattern $name]} {
        break
      }
    }
    if {$corner eq $sram_judged_corner} {
      judge core_clk $corner sram_offset_ps $name $offset {*}$window
    } else {
      emit core_clk $corner sram_offset_ps $name [format %.1f $offset]
    }
  }
}
if {$srams != $sram_count} {
  give_up "found $srams SRAMs, expected $sram_count"
}

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------
# Every register, clock-gate and SRAM clock pin, judged at the typical
# corner, where the 60 ps aim applies; the slow and fast figures are
# printed. The sign-off clocks check judges register clock pins alone. The
# fast corner is no bound on the typical one: on r25's views the worst
# clock-gate pin read 60.4 ps at FF and 58.7 ps at TT.
set clock_pins {}
foreach clock $clocks {
  lassign [dict get $measured $clock] pins means
  dict set clock_pins $clock [dict keys $pins]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set clock_pin [sta::find_pin "[$inst getName]/CLK"]
  } elseif {$master in $sram_masters} {
    set clock_pin [sta::find_pin "[$inst getName]/clk"]
  } else {
    continue
  }
  dict lappend clock_pins core_clk $clock_pin
}
foreach clock $clocks {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set worst 0.0
    set worst_pin -
    foreach pin [dict get $clock_pins $clock] {
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scene max 0 3]
        if {![string is double -strict $slew]} {
          give_up "slew at [get_full_name $pin] can't be read ($slew)"
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    if {$corner eq "typical"} {
      judge $clock $corner clock_pin_slew_ps $worst_pin $worst -1e9 $typical_slew
    } else {
      emit $clock $corner clock_pin_slew_ps $worst_pin [format %.1f $worst]
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "clock_report - - result - $failures - FAIL"
  exit 1
}
puts "clock_report - - result - 0 - PASS"
exit 0
