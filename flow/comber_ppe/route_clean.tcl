# comber_ppe: the last detailed-route violations of the routed top mended in place, after the
# slew rounds. The ECO and slew rounds route every net again from its guides, and in run r27
# that route ended with 4 violations after its 40 passes (M4 wires against the supply via stack
# of the M5 strap on the notch's west wall, just above the notch), the same 4 in both ECO rounds,
# since each starts from the same guides. Here the wires of the violating nets and of every net
# on a cell within eco_rip_margin of a violation are taken out and routed again around the
# routes that stay, up to three times; a violation that is left stops the stage. A route with
# no violation passes through unchanged.
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] .. common eco_route.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_closure.tcl]
source [file join [file dirname [info script]] open.tcl]

open_top $::env(STAGE_IN) {ss}
set_top_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports [file dirname $::env(STAGE_OUT)]/reports
set last $reports/5_7_clean_drc_last.rpt

set report $::env(STAGE_DRC)
set violations [eco_violation_count $report]
puts "route_clean: $violations violations in the route that the slew rounds left ($report)"
for {set round 0} {$round < 3 && $violations > 0} {incr round} {
  set nets [lsort -unique [concat [eco_violation_nets $report] [eco_nearby_nets $report $eco_rip_margin]]]
  puts "route_clean round $round: [llength $nets] nets routed again"
  set next $reports/5_7_clean${round}_drc.rpt
  global_route -start_incremental
  eco_reroute $nets [list -output_drc $next -verbose 1]
  set violations [detailed_route_num_drvs]
  puts "route_clean round $round: $violations violations"
  set report $next
}
file copy -force $report $last
if {$violations > 0} { error "route_clean: $violations violations left after three rounds" }
check_antennas -report_file $reports/5_7_clean_antennas.rpt
global_connect
save_stage $::env(STAGE_OUT)
