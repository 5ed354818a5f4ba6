# Bad input: the sensor placed MX, so its pins face north
read_db $::env(FAULT_IN)
set inst [[ord::get_db_block] findInst u_sensor]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation $x $y
$inst setPlacementStatus FIRM
write_db $::env(FAULT_OUT)
