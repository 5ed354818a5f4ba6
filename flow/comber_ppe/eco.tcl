# comber_ppe clean-up of the detailed route's last violations
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common eco_route.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_closure.tcl]

read_db $::env(STAGE_IN)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports [file dirname $::env(STAGE_OUT)]/reports

# Every signal net named in a violation is routed again, up to two rounds.
set report $::env(STAGE_DRC)
for {set round 0} {$round < 2} {incr round} {
  set nets [eco_violation_nets $report]
  puts "eco round $round: [llength $nets] nets in violations"
  if {![llength $nets]} break
  global_route -start_incremental
  set report $reports/eco_drc_$round.rpt
  eco_reroute $nets [list -output_drc $report -verbose 1]
}

set violations [detailed_route_num_drvs]
puts "eco: $violations violations left"
check_antennas -report_file $reports/eco_antennas.rpt
global_connect
save_stage $::env(STAGE_OUT)
