# comber_ppe repair on the routed top's extracted parasitics, then every net routed again
# from its guides
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] .. common eco_route.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_closure.tcl]
source [file join [file dirname [info script]] open.tcl]

open_top $::env(STAGE_IN) {ss ff}
# The extraction comes before the constraints, since the port budgets count from the register
# nearest the mean clock arrival as the SDC is read, and a register chosen on the wire estimate
# need not be nearest the mean on the extraction. The SPEF is read once more after the SDC,
# whose set_load is timed wrongly until then.
foreach corner {ss ff} { read_spef -corner $corner $::env(STAGE_SPEF) }
read_constraints_after_tree $sdc
foreach corner {ss ff} { read_spef -corner $corner $::env(STAGE_SPEF) }
sensor_hold_in_ff_only
# On the routed database the hold margin is smaller and stays at the slices' clock pins. With the
# full margin, run r18's first round added 113 to 119 hold buffers at the host port's write-data
# registers beside the notch, whose real slack was at least +1.4 ps, and 116 router violations
# stayed there through three rounds. The tree and global-route stages repair to the full margin.
pin_hold_uncertainty [get_pins u_slice*/clk] $slice_pin_hold_uncertainty
set_wire_parasitics
set_top_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports [file dirname $::env(STAGE_OUT)]/reports
# each round's reports carry its database's name, so a later round can read this one's
set tag [file rootname [file tail $::env(STAGE_OUT)]]

# slew, setup and hold
report_slack "routed, before repair"
report_check_types -max_slew -violators
set before [eco_snapshot]
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 5
# With CLOCK_TREE=1.2 the hold repair keeps setup above the setup margin: in the proving run r33
# its 107 hold buffers took the routed top's setup from +28.9 to +7.4 ps without it. Release
# 1.1's round inserted nothing (r31), and its command stays as it was.
set hold_args {}
if {$clock_tree eq "1.2"} { lappend hold_args -setup_margin $setup_margin }
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_repair_utilization {*}$hold_args
eco_legalize $before
report_slack "repaired, placed"

# Every net is routed again from its guides once anything changed, and the antenna rounds of
# the detailed-route stage follow. Run r18 routed only the changed nets and the violations'
# neighbours: the router stopped on DRT-1231 at crowded scan-enable pins beside the notch, and
# 49 to 133 violations stayed there.
set report $reports/${tag}_drc.rpt
set changed [eco_changed_nets $before]
set earlier [eco_violation_count $::env(STAGE_DRC)]
puts "eco: [llength $changed] changed nets, $earlier violations in the earlier route"
if {[llength $changed] || $earlier} {
  set route_args [list -output_drc $report -drc_report_iter_step 4 -droute_end_iter 40 -verbose 1]
  eco_route_all $route_args
  elapsed "eco detailed route"
  for {set round 0} {$round < $antenna_iterations && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
    elapsed "eco antenna round $round"
  }
  set violations [detailed_route_num_drvs]
} else {
  global_route -end_incremental
  file copy -force $::env(STAGE_DRC) $report
  puts "eco: nothing changed and no violations, the routes stay"
  set violations 0
}

puts "eco: $violations violations left"
file copy -force $report $reports/${tag}_drc_last.rpt
check_antennas -report_file $reports/${tag}_antennas.rpt
global_connect
save_stage $::env(STAGE_OUT)
