# Bad input: the notch left open on M3
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMin] == 0 && [[$box getTechLayer] getName] eq "M3"} {
    odb::dbObstruction_destroy $obstruction
    puts "removed the M3 obstruction at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
write_db $::env(FAULT_OUT)
