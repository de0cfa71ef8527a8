# ============================================================================
# slvt_heavy.tcl : bad input for design_figures.tcl, every LVT cell SLVT
# ============================================================================
# Usage: CAU_ODB=IN CAU_BAD_ODB=OUT openroad -exit -no_init scripts/slvt_heavy.tcl
read_db $::env(CAU_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} {
    continue
  }
  set faster [$db findMaster [string range $name 0 end-1]SL]
  if {$faster ne "NULL"} {
    $inst swapMaster $faster
    incr swapped
  }
}
puts "Swapped $swapped LVT cells to SLVT"
write_db $::env(CAU_BAD_ODB)
