# ppe_slice scan chains by location, then buffers on the long links to the ports
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_closure.tcl]

open_stage $::env(STAGE_IN) ss $::env(SLICE_SDC)
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# every register is on clk, so the chains are cut from one order into equal parts
set order [serpentine_by_clock_net [scan_flops] $scan_band $scan_group_band]
set chains {}
set index 0
foreach part [split_even $order $scan_chain_count] {
  lappend chains [list "scan_in\[$index\]" "scan_out\[$index\]" $part]
  incr index
}
stitch_chains $chains

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
check_placement -verbose

global_connect
check_supplies
save_stage $::env(STAGE_OUT)
