# Bad input: apb_psel moved from the south edge to the east die edge
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
place_pin -pin_name apb_psel -layer M4 -location [list [expr {$width - 0.12}] [expr {0.012 + 2000 * 0.048}]] \
  -pin_size {0.24 0.024}
write_db $::env(FAULT_OUT)
