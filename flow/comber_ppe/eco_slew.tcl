# comber_ppe slew repair on the extracted parasitics of the second ECO round: repair_design
# counts slew on its own wire estimate, and r16 left two pins over the 0.32 ns limit at SS
# (wire8034/A and hold8162/A). Drivers are sized on the extraction, the wires that no size
# clears are split by a buffer clear of the slices and the sensor, every net is routed again from
# its guides, and the saved database is extracted and reported.
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] .. common eco_route.tcl]
source [file join [file dirname [info script]] .. common eco_slew.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_closure.tcl]
source [file join [file dirname [info script]] open.tcl]

open_top $::env(STAGE_IN) {ss ff}
read_constraints_after_tree $sdc
sensor_hold_in_ff_only
slice_pin_hold_margin
set_wire_parasitics
set_top_layers
# the sizing procedure skips the cells that set_top_layers bars
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports [file dirname $::env(STAGE_OUT)]/reports
foreach corner {ss ff} { read_spef -corner $corner $::env(STAGE_SPEF) }
report_slack "routed, before slew repair"

# Drivers are sized, and wires split, to 20 ps under the library's 320 ps limit, since this
# stage routes every net again: in run r19 the new routes put two pins that had been under the
# limit at 324 and 327 ps (_14014_/Y, hold9414/A). The saved database is judged at the limit.
set slew_limit 320
set slew_margin 20
set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
set ::eco_slew_margin_set 1
set before [eco_snapshot]
global_route -start_incremental
set resized [eco_slew_resize]
set inserted [eco_slew_split BUFx4f 2.0]
puts "eco_slew: $resized drivers resized, $inserted buffers inserted"
set_max_transition $slew_limit [current_design]
set ::eco_slew_margin_set 0
eco_legalize $before

set report $reports/5_5_slew_drc.rpt
set changed [eco_changed_nets $before]
if {[llength $changed] > 0} {
  # every net from its guides, as in the ECO rounds: r18's route of the changed nets alone
  # left 226 violations beside the notch
  set route_args [list -output_drc $report -drc_report_iter_step 4 -droute_end_iter 40 -verbose 1]
  eco_route_all $route_args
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
check_antennas -report_file $reports/5_5_slew_antennas.rpt
global_connect
save_stage $::env(STAGE_OUT)

eco_slew_check [file dirname $::env(STAGE_OUT)]/eco_slew_check.spef {ss ff}
report_slack "after slew repair, extracted"
