# comber_ppe detailed route and antenna repair
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_closure.tcl]
source [file join [file dirname [info script]] notch_wall.tcl]

read_db $::env(STAGE_IN)
if {![grt::have_routes]} { error "the database has no global route" }
notch_wall_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set reports [file dirname $::env(STAGE_OUT)]/reports
# The list of violations is also written every fourth pass (droute_drc.rpt-N), so that
# a route that stalls can be read while it runs; 40 passes bound the stage's time.
set route_args [list -output_drc $reports/droute_drc.rpt -drc_report_iter_step 4 -droute_end_iter 40 -verbose 1]
detailed_route {*}$route_args
elapsed detailed_route

for {set round 0} {$round < $antenna_iterations && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
  elapsed "antenna round $round"
}
check_antennas -report_file $reports/droute_antennas.rpt

# A layout with violations left is still saved, so that sign-off's routing check lists them.
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations (list in $reports/droute_drc.rpt)"
save_stage $::env(STAGE_OUT)
