# Bad input: about 1,600 um2 of logic taken out of the slice, 6.4 points of utilization
read_db $::env(FAULT_IN)
set removed 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {$removed >= 1600} break
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {![regexp {^(BUF|INV|AND|OR|NAND|NOR|AO|OA|XOR|XNOR)} [$master getName]]} continue
  set removed [expr {$removed + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  odb::dbInst_destroy $inst
  incr count
}
puts [format "removed %d cells, %.0f um2" $count $removed]
write_db $::env(FAULT_OUT)
