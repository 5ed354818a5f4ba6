# Bad input: the slice one unit of 8.64 um taller than planned
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set outline [odb::Rect]
$outline init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + round([ord::microns_to_dbu 8.64])}]
$block setDieArea $outline
write_db $::env(FAULT_OUT)
