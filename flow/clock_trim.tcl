# ============================================================================
# clock_trim.tcl : SRAM clock offsets trimmed on the routed database
# ============================================================================
# The tree is built on placement estimates (flow/clock_tree.tcl). After
# routing, run r19 clocked u_matrix_cache/u_rows_01 20.6 ps after the mean
# register arrival at SS, against the window of 20 ps in the specification
# (section 6.1, Table 11). Each round of the fix stage reads the extraction
# of the routed database, so after its repair it trims there: an SRAM whose
# offset at SS lies outside its window, or within GUARD ps of its edge, gets
# its clock buffer's driver one size up on the tree's ladder when it is late,
# and its clock buffer one size down when it is early. The round then
# legalizes the resized cell and routes its nets again with the repair's
# changes, and its extraction shows the effect; a later round trims again
# from there.
#
# In r19 the offset's measure on the extraction with the wires in place
# (runs/r25_clock_trim.rst) read -15.1 ps at SS with u_rows_01's branch
# driver one size up, BUFx8 to BUFx10, and the worst setup slack, which is
# on u_rows_01's write data, fell from +10.3 to +5.3 ps. A larger SRAM
# buffer made the SRAM later (BUFx16f -21.8 ps, BUFx24 -25.4 ps), since
# its input loads the branch net more, and so did smaller ones (BUFx10
# -26.7 ps, BUFx8 -29.6 ps, BUFx6f -25.8 ps).
#
# Clock-pin slew is not trimmed here: the worst pin, a clock gate behind
# core_clk_tap_4_3, sits 20 um of M4 and M5 away from its tap with five
# other gates, and a copy of the tap among them takes the wire's delay out
# of their latency, which the balanced tree does not absorb: a like split
# of core_clk_tap_4_1, timed with the new net's pin loads alone, clocked
# the moved gates' registers 39.7 ps earlier at FF.

set ::cau_trim_sram_masters {fakeram_256x64 fakeram7_64x256 fakeram7_64x28}
set ::cau_trim_sram_windows {
  u_attr_store/* {20.0 60.0}
  *              {-20.0 20.0}
}
set ::cau_trim_guard_ps 2.0
set ::cau_trim_buffers {
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}

# One size up or down on the buffer ladder; returns 1 when the cell changed
proc cau_trim_step {inst direction} {
  set ladder $::cau_trim_buffers
  set index [lsearch -exact $ladder [[$inst getMaster] getName]]
  set next [expr {$index + $direction}]
  if {$index < 0 || $next < 0 || $next >= [llength $ladder]} {
    return 0
  }
  set master [[ord::get_db] findMaster [lindex $ladder $next]]
  if {$master eq "NULL"} {
    error "clock trim: no master [lindex $ladder $next]"
  }
  $inst swapMaster $master
  return 1
}

# The driver of the net on an instance's pin
proc cau_trim_driver {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
    error "clock trim: [$inst getName]/$pin has no driver"
  }
  return [[[$iterm getNet] getFirstOutput] getInst]
}

# Offsets of the SRAM clocks from the mean register arrival at SS, as
# scripts/clock_report.tcl measures them, with the arrival procedures of
# the SDC; every offset is read before the first change. Returns the number
# of cells resized.
proc cau_clock_trim {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  if {![dict exists $means slow]} {
    error "clock trim: no register arrival at the slow corner"
  }
  set moves {}
  set srams 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::cau_trim_sram_masters} {
      continue
    }
    incr srams
    set name [string map {\\ ""} [$inst getName]]
    set found [::clock_arrival::at_vertex [lindex [[sta::find_pin "[$inst getName]/clk"] vertices] 0] rise 1]
    if {![dict exists $found core_clk slow]} {
      error "clock trim: $name/clk has no core_clk arrival"
    }
    set offset [expr {([dict get $means slow] - [dict get $found core_clk slow]) * 1e12}]
    foreach {pattern window} $::cau_trim_sram_windows {
      if {[string match $pattern $name]} {
        break
      }
    }
    lassign $window low high
    utl::info FLW 940 [format "SRAM %s clocked %.1f ps ahead of the register mean at SS, window %.0f to %.0f ps." \
      $name $offset $low $high]
    set buffer [cau_trim_driver $inst clk]
    if {$offset < $low + $::cau_trim_guard_ps} {
      lappend moves [list $name [cau_trim_driver $buffer A] 1]
    } elseif {$offset > $high - $::cau_trim_guard_ps} {
      lappend moves [list $name $buffer -1]
    }
  }
  if {!$srams} {
    error "clock trim: no SRAM found"
  }
  set resized 0
  foreach move $moves {
    lassign $move name target direction
    set before [[$target getMaster] getName]
    if {[cau_trim_step $target $direction]} {
      incr resized
      utl::info FLW 941 "SRAM $name: [$target getName] from $before to [[$target getMaster] getName]."
    } else {
      utl::warn FLW 942 "SRAM $name: [$target getName] ($before) has no size to step to."
    }
  }
  utl::info FLW 943 "Clock trim: $srams SRAMs, $resized clock cells resized."
  return $resized
}
