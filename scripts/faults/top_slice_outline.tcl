# Bad input: the slice's abstract one unit of 8.64 um taller than the plan
read_db $::env(FAULT_IN)
set master [[ord::get_db] findMaster ppe_slice]
$master setHeight [expr {[$master getHeight] + round([ord::microns_to_dbu 8.64])}]
puts "ppe_slice [$master getWidth] x [$master getHeight]"
write_db $::env(FAULT_OUT)
