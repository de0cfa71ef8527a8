# ============================================================================
# reset_ready.tcl : core reset assertion to the ready ports
# ============================================================================
# Run from any folder:
#   CAU_RESET_DB=build/cau/final.odb openroad -threads 4 -no_splash -exit scripts/reset_ready.tcl
# Every line reads
#   reset_ready CORNER PORT DELAY BOUND VERDICT
# where DELAY is the latest fall of the port after the fall of core_rst_n,
# through the clears of the reset synchronizer and of the ready flop. The
# exit code is 1 for a broken bound and 2 for a path that is missing.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set corners      {slow fast}
set corner_files {slow SS fast FF}
# The interface (section 7, Table 6) bounds the fall of the readies at
# 335 ps after the assertion; with the query port's output budget of 515 ps
# that gives the lead of 850 ps that it asks of an assertion
set bound        335.0
set ports        {cand_ready query_req_ready}
source scripts/libraries.tcl

set failures 0

proc give_up {message} {
  puts "reset_ready - - error - FAIL"
  puts stderr "reset_ready: $message"
  exit 2
}

# ----------------------------------------------------------------------------
# Database, libraries and parasitics
# ----------------------------------------------------------------------------
if {![info exists ::env(CAU_RESET_DB)] || ![file readable $::env(CAU_RESET_DB)]} {
  give_up "no readable database: set CAU_RESET_DB"
}
set database $::env(CAU_RESET_DB)

if {[catch {cau_read_libraries $corner_files} message]} {
  give_up $message
}
if {[catch {read_db $database} message]} {
  give_up "read_db failed: $message"
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set spef [file dirname $database]/cau_slow.spef
if {[file readable $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  puts "reset_ready parasitics: extracted, $spef"
} else {
  estimate_parasitics -placement
  puts "reset_ready parasitics: placement estimates"
}

set ::clock_tree_built 1
if {[catch {source constraints/func.sdc} message]} {
  give_up "constraints/func.sdc failed: $message"
}
set_propagated_clock [all_clocks]

# Timing passes through asynchronous clears only with this set
set sta_preset_clear_arcs_enabled 1

# ----------------------------------------------------------------------------
# Assertion to each ready port
# ----------------------------------------------------------------------------
foreach corner $corners {
  foreach port $ports {
    set paths [find_timing_paths -fall_from [get_ports core_rst_n] -fall_to [get_ports $port] \
                 -unconstrained -path_delay max -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      give_up "no path from the fall of core_rst_n to the fall of $port at $corner"
    }
    set delay [expr {[[[lindex $paths 0] path] arrival] * 1e12}]
    set verdict pass
    if {$delay > $bound} {
      set verdict FAIL
      incr failures
    }
    puts [format "reset_ready %-5s %-16s %7.1f %7.1f %s" $corner $port $delay $bound $verdict]
  }
}

if {$failures} {
  puts "reset_ready $failures FAIL"
  exit 1
}
puts "reset_ready 0 PASS"
