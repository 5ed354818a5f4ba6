# ppe_slice clock tree, SRAM clocks, then setup and hold repair at SS and FF
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] .. common clock_tree.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_closure.tcl]

read_corner_libs {ss ff}
read_db $::env(STAGE_IN)
read_constraints $::env(SLICE_SDC)
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# SRAM clock pins wait off the tree, so the builder balances registers only
set detached [detach_macro_clocks [sram_names] clk]
puts "clock tree: [llength $detached] SRAM clock pins detached"

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none {*}$clock_tree_options
elapsed clock_tree_synthesis
if {$clock_port_buffer ne ""} { buffer_clock_port clk $clock_port_buffer clock_port_buffer }
if {$clock_upper_vt ne ""} {
  puts "clock tree: [swap_upper_tree_vt $clock_upper_vt] cells above the leaves take the $clock_upper_vt flavour"
}

set_propagated_clock [all_clocks]
if {$clock_remove_surplus_delay} {
  puts "clock tree: [remove_surplus_delay_buffers] surplus delay buffers taken out"
}
if {$clock_gate_hoist > 0} {
  puts "clock tree: [hoist_late_clock_gates $clock_gate_hoist] late clock gates moved up their branch"
}
if {$clock_tree_slew_limit > 0} {
  puts "clock tree: [split_slow_tree_nets $clock_tree_slew_limit 3 $clock_tree_reach] slow tree nets split"
}
hang_macro_clocks $detached $sram_clock_lead $sram_clock_buffer $sram_clock_buffer_ps
detailed_placement
estimate_parasitics -placement
puts [format "clock tree: registers' mean arrival %.1f ps on the placement estimate, the later corner" [mean_register_arrival_ps]]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# port budgets from the built tree, then repair
read_constraints_after_tree $::env(SLICE_SDC)
estimate_parasitics -placement
report_slack "before repair"
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_repair_utilization
elapsed repair_timing
detailed_placement
check_placement -verbose

set slvt [slvt_share]
if {$slvt > $slvt_limit_pct} { error [format "SLVT is %.1f%% of the cells, over %.0f%%" $slvt $slvt_limit_pct] }
global_connect
check_supplies
estimate_parasitics -placement
report_slack "after repair"
save_stage $::env(STAGE_OUT)
