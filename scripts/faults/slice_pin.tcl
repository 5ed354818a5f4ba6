# Bad input: req_valid moved from the inner edge to the outer edge, below the window's lower bank
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
place_pin -pin_name req_valid -layer M4 -location [list [expr {$width - 0.12}] [expr {0.012 + 200 * 0.048}]] \
  -pin_size {0.24 0.024}
write_db $::env(FAULT_OUT)
