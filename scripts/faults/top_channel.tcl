# Bad input: the upper slices one unit higher, which leaves a 17.28 um channel
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
foreach name {u_slice2 u_slice3} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + round([ord::microns_to_dbu 8.64])}]
  $inst setPlacementStatus FIRM
}
write_db $::env(FAULT_OUT)
