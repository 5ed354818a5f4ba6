# ppe_slice repair on the routed slice: slew and setup on extracted parasitics, then the
# changed nets routed again
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] .. common eco_route.tcl]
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
report_slack "routed, before repair"
report_check_types -max_slew -violators

set before [eco_snapshot]
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 5
eco_legalize $before
report_slack "repaired, placed"

set route_args [list -output_drc $build/reports/eco_drc.rpt -verbose 1]
eco_reroute [eco_changed_nets $before] $route_args
for {set round 0} {$round < $antenna_iterations && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
set violations [detailed_route_num_drvs]
puts "eco detailed route: $violations violations"
if {$violations > 0} { error "eco detailed route ends with $violations violations" }

global_connect
check_supplies
save_stage $::env(STAGE_OUT)
