# comber_ppe slew repair on extracted parasitics: repair_design counts slew on its own wire
# estimate, and r16 left two pins over the 0.32 ns limit at SS (wire8034/A and hold8162/A).
# Drivers are sized on the extraction, the wires that no size clears are split by a buffer clear
# of the slices and the sensor, the nets are routed again, and the saved database is extracted
# and reported. Two rounds (SLEW_ROUND):
#   1  on the second ECO round's extraction; every net is routed again from its guides, as in the
#      ECO rounds;
#   2  on the first round's extraction; a driver only takes the same cell in a faster Vt, whose
#      footprint and pins are its own, so that every route stays as the extraction measured it.
#      Run r21's single round routed every net again, and one net of 62 loads that had been
#      under the limit came out 25 ps over it (net6685), as two pins had in r19. Run r22's first
#      round left two pins 0.6 and 1.3 ps over; its second round sized their drivers up and
#      routed the changed nets, the router lost every wire when it stopped on DRT-1231 at an
#      untouched pin, and the full route that followed ended with 6 shorts where the request
#      buses pass the notch's top.
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] .. common eco_route.tcl]
source [file join [file dirname [info script]] .. common eco_slew.tcl]
source [file join [file dirname [info script]] .. common eco_port_buffer.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_closure.tcl]
source [file join [file dirname [info script]] open.tcl]

set round $::env(SLEW_ROUND)
if {$round ni {1 2}} { error "eco_slew: SLEW_ROUND is $round, not 1 or 2" }
set ::eco_slew_round $round

open_top $::env(STAGE_IN) {ss ff}
# the extraction before the constraints, whose port budgets count from the register nearest the
# mean clock arrival as the SDC is read, and again after them for their set_load (see eco.tcl)
foreach corner {ss ff} { read_spef -corner $corner $::env(STAGE_SPEF) }
read_constraints_after_tree $sdc
foreach corner {ss ff} { read_spef -corner $corner $::env(STAGE_SPEF) }
sensor_hold_in_ff_only
slice_pin_hold_margin
set_wire_parasitics
set_top_layers
# the sizing procedure skips the cells that set_top_layers bars
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set build [file dirname $::env(STAGE_OUT)]
set reports $build/reports
report_slack "routed, before slew repair round $round"

# Sized and split at the library's limit. Run r21 sized to 20 ps under it, and the 41 larger
# drivers loaded the nets that feed them; the violators that it left came from the new routes,
# which no margin of that size covers.
if {$round == 1} {
  set before [eco_snapshot]
  global_route -start_incremental
  set resized [eco_slew_resize larger_cells 1]
  set port_buffers [eco_slew_buffer_ports BUFx4f 2.0]
  set inserted [eco_slew_split_by_net BUFx4f 2.0]
  puts "eco_slew round $round: $resized drivers resized, $port_buffers buffers beside ports, $inserted buffers inserted"
  eco_legalize $before

  set report $reports/5_5_slew${round}_drc.rpt
  set changed [eco_changed_nets $before]
  set route_args [list -output_drc $report -drc_report_iter_step 4 -droute_end_iter 40 -verbose 1]
  if {[llength $changed] == 0} {
    # nothing routed: the earlier round's violations, if any, stand
    global_route -end_incremental
    file copy -force $::env(STAGE_DRC) $report
    set violations [eco_violation_count $report]
  } else {
    # every net from its guides, as in the ECO rounds: r18's route of the changed nets alone
    # left 226 violations beside the notch, before the notch wall's tracks were obstructed
    eco_route_all $route_args
    for {set pass 0} {$pass < $antenna_iterations && [check_antennas]} {incr pass} {
      repair_antennas
      detailed_route {*}$route_args
    }
    set violations [detailed_route_num_drvs]
  }
  puts "eco_slew round $round detailed route: [llength $changed] nets changed, $violations violations"
  # the route's last violation list, which the route_clean stage reads
  file copy -force $report $reports/5_5_slew${round}_drc_last.rpt
  check_antennas -report_file $reports/5_5_slew${round}_antennas.rpt
} else {
  # a Vt swap moves no cell, which the snapshot confirms
  set before [eco_snapshot]
  set swapped [eco_slew_resize faster_flavours 1]
  puts "eco_slew round $round: $swapped drivers in a faster Vt, no routing"
  set block [ord::get_db_block]
  dict for {name entry} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_slew round $round: $name is gone" }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $entry 1 end]} { error "eco_slew round $round: $name moved" }
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_[A-Z]+$} $master {} now
    regsub {_ASAP7_75t_[A-Z]+$} [lindex $entry 0] {} was
    if {$now ne $was} { error "eco_slew round $round: $name changed from [lindex $entry 0] to $master" }
  }
  if {[llength [$block getInsts]] != [dict size $before]} { error "eco_slew round $round: the cell count changed" }
}
global_connect
save_stage $::env(STAGE_OUT)

eco_slew_check $build/eco_slew${round}_check.spef {ss ff}
report_slack "after slew repair round $round, extracted"
