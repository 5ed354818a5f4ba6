# Bad input: 1,600 um2 of buffers added to the slice, about 6.4 points of utilization
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
set core [$block getCoreArea]
for {set count 0} {$count * $area < 1600} {incr count} {
  set inst [odb::dbInst_create $block $master extra_buffer_$count]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "added $count [$master getName]"
write_db $::env(FAULT_OUT)
