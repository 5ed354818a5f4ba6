# Bad input: u_slice1 placed MY like a west slice, so its channel pins face the spine
read_db $::env(FAULT_IN)
set inst [[ord::get_db_block] findInst u_slice1]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setLocation $x $y
$inst setPlacementStatus FIRM
set box [$inst getBBox]
puts "u_slice1 [$inst getOrient] at [$box xMin] [$box yMin]"
write_db $::env(FAULT_OUT)
