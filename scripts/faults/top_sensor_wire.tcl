# Bad input: an M3 wire across the sensor, on a net of its own
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set sensor [[$block findInst u_sensor] getBBox]
set net [odb::dbNet_create $block sensor_crossing]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
set x [expr {[$sensor xMin] + 36 * 270}]
$encoder addPoint $x [expr {[$sensor yMin] - 2000}]
$encoder addPoint $x [expr {[$sensor yMax] + 2000}]
$encoder end
write_db $::env(FAULT_OUT)
