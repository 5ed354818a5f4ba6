# Bad input: the die one unit of 0.432 um wider than planned
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set outline [odb::Rect]
$outline init [$die xMin] [$die yMin] [expr {[$die xMax] + round([ord::microns_to_dbu 0.432])}] [$die yMax]
$block setDieArea $outline
write_db $::env(FAULT_OUT)
