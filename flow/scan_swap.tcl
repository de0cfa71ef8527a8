# ============================================================================
# scan_swap.tcl : replace plain flops by SDFH scan flops
# ============================================================================
# SDFH has more pins than DFFHQN, so swapMaster refuses it: each flop is
# rebuilt under its own name with its nets. Scan flops stay LVT. The reset
# synchronizer keeps its asynchronous DFFASRHQN flops, which have no scan twin.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set sizes   {}

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_} [[$inst getMaster] getName] -> size]} {
    continue
  }
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_L] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  dict incr sizes SDFHx$size
  incr swapped
}

if {$swapped == 0} {
  error "scan_swap: no flop was swapped"
}
utl::info FLW 903 "Swapped $swapped flops for scan flops: $sizes."

# No plain flop may remain
foreach inst [$block getInsts] {
  if {[regexp {^DFFH} [[$inst getMaster] getName]]} {
    error "scan_swap: [$inst getName] is still a plain flop"
  }
}
