# ppe_slice slew repair on the extracted parasitics of the second ECO round (r15 left 23 pins
# over the 0.2 ns limit at SS, the worst the rd_data ports, which repair_design did not see on
# its own wire estimate): drivers sized on the extraction, the wires that no size clears split
# by a buffer, the changed nets routed again, and the saved database extracted and reported.
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] .. common eco_route.tcl]
source [file join [file dirname [info script]] .. common eco_slew.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_closure.tcl]

read_kit_libs ss
read_db $::env(STAGE_IN)
read_constraints_after_tree $::env(SLICE_SDC)
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set build $::env(SLICE_BUILD)
read_spef $::env(STAGE_SPEF)
report_slack "routed, before slew repair"

set before [eco_snapshot]
global_route -start_incremental
# With CLOCK_TREE=1.2 a size is judged on the driver's input nets too, as at the top: in run r34
# output1163 went from BUFx2 to BUFx24 for its port's wire, and the INVx1 that feeds it then left
# 7 pins of its own net over the limit (0.2232 ns at SS), which the slice's sign-off failed.
set resized [eco_slew_resize larger_cells [expr {$clock_tree eq "1.2"}]]
set inserted [eco_slew_split BUFx4f 2.0]
puts "eco_slew: $resized drivers resized, $inserted buffers inserted"
eco_legalize $before

set route_args [list -output_drc $build/reports/eco_slew_drc.rpt -verbose 1]
set changed [eco_changed_nets $before]
if {[llength $changed] > 0} {
  eco_reroute $changed $route_args
  for {set round 0} {$round < $antenna_iterations && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  set violations [detailed_route_num_drvs]
} else {
  global_route -end_incremental
  set violations 0
}
puts "eco_slew detailed route: [llength $changed] nets routed again, $violations violations"
if {$violations > 0} { error "eco_slew detailed route ends with $violations violations" }

global_connect
check_supplies
save_stage $::env(STAGE_OUT)

eco_slew_check $build/eco_slew_check.spef {}
report_slack "after slew repair, extracted"
