# Bad input: every other LVT and RVT cell swapped to its SLVT twin, about half the cells in SLVT
read_db $::env(FAULT_IN)
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base]} continue
  if {[incr index] % 2} continue
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(FAULT_OUT)
