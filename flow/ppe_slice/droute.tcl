# ppe_slice detailed route and antenna repair
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_closure.tcl]

read_kit_libs ss
read_db $::env(STAGE_IN)
if {![grt::have_routes]} { error "the database has no global route" }
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set drc_report $::env(SLICE_BUILD)/reports/droute_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args
elapsed detailed_route

# antennas: diodes, then the touched nets are routed again
for {set round 0} {$round < $antenna_iterations && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
  elapsed "antenna round $round"
}
check_antennas -report_file $::env(SLICE_BUILD)/reports/droute_antennas.rpt

set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
if {$violations > 0} { error "detailed route ends with $violations violations" }
save_stage $::env(STAGE_OUT)
