# ============================================================================
# sram_guard.tcl : SRAM guard band on the setup and hold checks
# ============================================================================
# Run from the folder that the mode file's own source lines count from:
#   CAU_GUARD_DESIGN=build/flow/results/asap7/cau/base/1_2_yosys.v \
#   CAU_GUARD_SDC=constraints/func.sdc sta -no_splash -exit scripts/sram_guard.tcl
# A routed database (.odb) needs openroad in place of sta. Every line reads
#   sram_guard MODE CORNER INSTANCE CHECK LIBRARY_PS DERATED_PS RATIO VERDICT
# and the last one gives the count and PASS or FAIL. The exit code is 1 for
# a check off its guard band and 2 for a figure that can't be read.

set guard     1.10
set tolerance 0.0001
set corner_files {slow SS fast FF}
source [file join [file dirname [info script]] libraries.tcl]

proc give_up {message} {
  puts "sram_guard - - - error - - - FAIL"
  puts stderr "sram_guard: $message"
  exit 2
}

foreach name {CAU_GUARD_DESIGN CAU_GUARD_SDC} {
  if {![info exists ::env($name)]} {
    give_up "set $name"
  }
}
set design $::env(CAU_GUARD_DESIGN)
set sdc    $::env(CAU_GUARD_SDC)
set mode   [file rootname [file tail $sdc]]
foreach file [list $design $sdc] {
  if {![file readable $file]} {
    give_up "$file can't be read"
  }
}

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------
define_corners {*}[dict keys $corner_files]
dict for {corner tag} $corner_files {
  if {[catch {cau_corner_libraries $tag} files]} {
    give_up $files
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
if {[file extension $design] eq ".odb"} {
  if {[catch {read_db $design} message]} {
    give_up "read_db failed: $message"
  }
} else {
  if {[catch {read_verilog $design} message] || [catch {link_design cau} message]} {
    give_up "netlist $design: $message"
  }
}
if {[catch {read_sdc $sdc} message]} {
  give_up "read_sdc $sdc failed: $message"
}

set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $macros] != 12} {
  give_up "[llength $macros] SRAM instances, 12 expected"
}
set sram_cells [get_lib_cells [lmap master $cau_sram_masters {string cat */ $master}]]

# ----------------------------------------------------------------------------
# Library setup and hold time of the worst path into each SRAM
# ----------------------------------------------------------------------------
# Read from the full path report, since a path end has no property that
# holds the check's own value
proc check_times {macros} {
  set times {}
  foreach macro $macros {
    set name [get_full_name $macro]
    set pins {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
    foreach corner [dict keys $::corner_files] {
      foreach {check delay} {setup max hold min} {
        sta::redirect_string_begin
        report_checks -to $pins -path_delay $delay -corner $corner -format full -digits 4
        set report [sta::redirect_string_end]
        if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $check time\\s*\$" $report -> value]} {
          give_up "no library $check time on the path into $name at $corner"
        }
        if {$check eq "setup"} {
          set value [expr {-$value}]
        }
        dict set times [list $name $corner $check] $value
      }
    }
  }
  return $times
}

set derated [check_times $macros]

# The same paths with the checks at the library's value
set_timing_derate -late  1.0 -cell_check $sram_cells
set_timing_derate -early 1.0 -cell_check $sram_cells
set library [check_times $macros]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failures 0
dict for {key value} $library {
  lassign $key name corner check
  set scaled [dict get $derated $key]
  if {$value == 0} {
    give_up "library $check time of $name is zero at $corner, so no ratio can be read"
  }
  set ratio [expr {$scaled / $value}]
  set verdict pass
  if {abs($ratio - $guard) > $tolerance} {
    set verdict FAIL
    incr failures
  }
  puts [format "sram_guard %-4s %-4s %-36s %-5s %8.3f %8.3f %6.4f %s" $mode $corner $name $check $value $scaled $ratio $verdict]
}
puts [format "sram_guard %s checks %d guard %.2f failures %d %s" $mode [dict size $library] $guard $failures \
  [expr {$failures ? "FAIL" : "PASS"}]]
exit [expr {$failures ? 1 : 0}]
