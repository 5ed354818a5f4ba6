# Bad input: one spine cell moved 2 um east of the sensor, inside its 4 um keep-out
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set sensor [[$block findInst u_sensor] getBBox]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
  $inst setLocation [expr {[$sensor xMax] + round([ord::microns_to_dbu 2.0])}] [expr {[$sensor yMin] + round([ord::microns_to_dbu 2.16])}]
  puts "moved [$inst getName]"
  break
}
write_db $::env(FAULT_OUT)
