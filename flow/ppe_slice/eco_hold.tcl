# ppe_slice hold repair at SS and FF on the routed slice's extraction, after the slew stage, then
# the changed nets routed again and the saved database extracted and reported at both corners.
# The ECO and slew stages read the slow corner only, so a hold miss at FF that routing left was
# first seen at sign-off: release run r26 missed hold at FF by 4.2 ps at 12 channel read-data
# inputs (ch_rdata to u_data.u_window.beat_q) while SS hold had 17.6 ps to spare.
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] .. common eco_route.tcl]
source [file join [file dirname [info script]] .. common eco_slew.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_closure.tcl]

# This flow's extraction read hold at FF 4.3 ps worse than sign-off's at the worst endpoint of
# r26 (-8.5 against -4.2 ps at ch_rdata[24]), so a small margin on it (eco_hold_margin in
# settings_closure.tcl) is enough for release 1.1.
set corners {ss ff}
set build $::env(SLICE_BUILD)
# The stage runs through flow/ppe_slice/eco_hold_run.tcl. A move round (below) runs in a session
# of its own with ECO_HOLD_MOVE_ROUND set, on the database that the session before it saved. A
# route attempt after DRT-1231 runs likewise with ECO_HOLD_ROUTE_ATTEMPT set, on the database
# saved before the first attempt.
set move_round [expr {[info exists ::env(ECO_HOLD_MOVE_ROUND)] ? $::env(ECO_HOLD_MOVE_ROUND) : -1}]
set route_attempt [expr {[info exists ::env(ECO_HOLD_ROUTE_ATTEMPT)] ? $::env(ECO_HOLD_ROUTE_ATTEMPT) : 0}]
set markers_db $build/5_6_hold_markers.odb
set legal_db $build/5_6_hold_legal.odb
set snapshot_file $build/5_6_hold_before.txt
set nets_file $build/5_6_hold_nets.txt
read_corner_libs $corners
if {$move_round >= 0} {
  read_db $markers_db
} elseif {$route_attempt > 0} {
  read_db $legal_db
} else {
  read_db $::env(STAGE_IN)
}
# the SPEF is read again after the SDC, whose set_load is timed wrongly until then
foreach corner $corners { read_spef -corner $corner $::env(STAGE_SPEF) }
read_constraints_after_tree $::env(SLICE_SDC)
foreach corner $corners { read_spef -corner $corner $::env(STAGE_SPEF) }
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc report_corners {label} {
  puts "$label:"
  foreach corner $::corners {
    foreach delay {max min} {
      puts "$corner $delay:"
      report_checks -path_delay $delay -corner $corner -format summary
    }
  }
}
# For each marker in a detailed-route list, the new cell (not in the snapshot) that owns one of
# the marker's nets and lies within 1 um of it, or else a new cell under the marker, moves one
# site right, else left, else three sites either way, where the row is free. Returns the signal
# and clock nets of the moved cells.
proc eco_move_marker_cells {before report} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSpacing]
  set fresh {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend fresh $inst }
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set sources [regexp -all -inline {srcs:[^\n]*} $text]
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  if {[llength $sources] != [llength $boxes] / 5} { error "eco: unparsed markers in $report" }
  set movers {}
  set index 0
  foreach {all x0 y0 x1 y1} $boxes {
    set nets [regsub -all {net:} [string range [lindex $sources $index] 5 end] {}]
    incr index
    set cx [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]]
    set cy [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]
    set best ""
    set best_distance 1e9
    foreach inst $fresh {
      set box [$inst getBBox]
      set distance [expr {max(0, [$box xMin] - $cx, $cx - [$box xMax]) + max(0, [$box yMin] - $cy, $cy - [$box yMax])}]
      if {$distance > [ord::microns_to_dbu 1.0]} continue
      set owns 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] in $nets} { set owns 1 }
      }
      if {!$owns && $distance > 0} continue
      if {$distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    if {$best eq ""} {
      puts "eco: no new cell at the marker ($x0, $y0) - ($x1, $y1)"
    } else {
      dict set movers [$best getName] $best
    }
  }
  set nets {}
  foreach inst [dict values $movers] {
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set moved 0
    foreach step {1 -1 3 -3} {
      set nx [expr {$x + $step * $site}]
      if {[eco_row_free $inst $nx [expr {$nx + $width}]]} {
        $inst setLocation $nx $y
        set moved $step
        break
      }
    }
    puts "eco: [$inst getName] moved by $moved sites"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend nets [$net getName] }
    }
  }
  check_placement -verbose
  return [lsort -unique $nets]
}

# whether the span from x0 to x1 in an instance's row is inside the core and holds no other cell
proc eco_row_free {inst x0 x1} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} { return 0 }
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set cell [$other getBBox]
    if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} continue
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0} { return 0 }
  }
  return 1
}

# One detailed route of the named nets after their wires are destroyed. Returns the net of the
# pin that stopped the router with DRT-1231, or an empty string when the route ran through.
# After such a stop the router has lost every wire of the session, so the caller routes again
# in a new session from the database saved before the route (r33: the retry in the same session
# routed every net from its guides, 20 minutes, and changed the routes of nets far from the
# repair).
proc hold_route {names route_args} {
  set block [ord::get_db_block]
  puts "eco: [eco_destroy_wires $names] nets routed again"
  global_route -end_incremental
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} { return "" }
  if {![regexp {Pin (\S+) does not have access point} "$message\n$output" -> pin]} { error $message }
  set split [string last / $pin]
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} { error "eco: no instance for pin $pin after: $message" }
  set net [[[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet] getName]
  puts "eco: DRT-1231 on $pin, net $net"
  return $net
}

proc write_list {path items} {
  set handle [open $path w]
  puts $handle $items
  close $handle
}

proc read_list {path} {
  set handle [open $path]
  set items [read $handle]
  close $handle
  return $items
}

# ends this session and names the setting of the next one, which flow/ppe_slice/eco_hold_run.tcl
# starts once this one has ended
proc continue_in_new_session {variable value label} {
  puts "eco_hold: $label follows in a new session"
  write_list $::build/5_6_hold_next.txt [list $variable $value]
  exit
}

if {$move_round < 0 && $route_attempt == 0} {
  report_corners "routed, before hold repair"
  report_checks -path_delay min -corner ff -digits 1

  # With CLOCK_TREE=1.2 the round's margin of 13 ps added 168 buffers (36 in r31), and the new
  # cells keep a site free either side. That padding did not clear the routing markers at their
  # pins in run r33 (the move rounds below did); it stays because the move rounds were proven on
  # the placement that it gives.
  set padding [expr {$clock_tree eq "1.2" ? 1 : 0}]
  set before [eco_snapshot]
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin \
    -max_utilization $max_repair_utilization
  if {$padding > 0} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name]} { lappend changed $name }
    }
    set_placement_padding -instances [get_cells $changed] -left $padding -right $padding
    puts "eco_hold: [llength $changed] new cells keep $padding site either side"
  }
  eco_legalize $before
  # the padding serves the legalization only: the move rounds below place a cell one site away
  if {$padding > 0} {
    set_placement_padding -instances [get_cells $changed] -left 0 -right 0
  }

  set route_args [list -output_drc $build/reports/eco_hold_drc.rpt -verbose 1]
  set changed [eco_changed_nets $before]
  if {[llength $changed] > 0} {
    write_list $snapshot_file $before
    write_list $nets_file $changed
    write_db $legal_db
  }
} elseif {$move_round < 0} {
  # a route attempt after DRT-1231, on the database saved before the first one
  set before [read_list $snapshot_file]
  set changed [read_list $nets_file]
  set route_args [list -output_drc $build/reports/eco_hold_drc.rpt -verbose 1]
  global_route -start_incremental
}

if {$move_round < 0} {
  if {[llength $changed] > 0} {
    set stopped [hold_route $changed $route_args]
    if {$stopped ne ""} {
      if {$route_attempt >= 7} { error "eco_hold: the route still stops on a pin without access after eight attempts" }
      write_list $nets_file [lsort -unique [concat $changed [list $stopped]]]
      continue_in_new_session ECO_HOLD_ROUTE_ATTEMPT [expr {$route_attempt + 1}] "route attempt [expr {$route_attempt + 1}]"
    }
    for {set round 0} {$round < $antenna_iterations && [check_antennas]} {incr round} {
      repair_antennas
      detailed_route {*}$route_args
    }
    set violations [detailed_route_num_drvs]
  } else {
    global_route -end_incremental
    set violations 0
  }
  puts "eco_hold detailed route: [llength $changed] nets routed again, $violations violations"

} else {
  set before [read_list $snapshot_file]
  set report $build/reports/eco_hold_[expr {$move_round == 0 ? "drc" : "move[expr {$move_round - 1}]_drc"}].rpt
  set violations [eco_violation_count $report]
}

# Markers left at the new cells' pins: with CLOCK_TREE=1.2 the 168 buffers of run r33 left 38
# M2 shorts and spacing markers, 33 of them on new buffers (25 of the 89 buffers at even sites
# and 4 of the 79 at odd ones carried one). They stayed through 60 iterations of a full detailed route, through padding, and through
# a clean-up round that routed the 3,706 nets within 2 um again. In a new session on the saved
# database, moving each new cell at a marker by one site to a free place and routing its nets
# again cleared all 38 in one round (8 minutes). The same move in the session that had routed
# them left the same 38 markers at the same places, so each round saves the database and runs
# in a session of its own. Up to three rounds run; a marker with no new cell within 1 um is
# left, and the stage then stops on the count.
if {$violations > 0 && $move_round < 3} {
  if {$move_round >= 0} {
    set nets [eco_move_marker_cells $before $report]
    if {[llength $nets] > 0} {
      set report $build/reports/eco_hold_move${move_round}_drc.rpt
      global_route -start_incremental
      eco_reroute $nets [list -output_drc $report -verbose 1]
      set violations [detailed_route_num_drvs]
      puts "eco_hold move round $move_round: [llength $nets] nets routed again, $violations violations"
    }
  }
  if {$violations > 0 && $move_round < 2} {
    write_list $snapshot_file $before
    write_db $markers_db
    puts "eco_hold: $violations violations"
    continue_in_new_session ECO_HOLD_MOVE_ROUND [expr {$move_round + 1}] "move round [expr {$move_round + 1}]"
  }
}
if {$violations > 0} { error "eco_hold detailed route ends with $violations violations" }

global_connect
check_supplies
save_stage $::env(STAGE_OUT)

eco_slew_check $build/eco_hold_check.spef $corners
report_corners "after hold repair, extracted"
report_checks -path_delay min -corner ff -digits 1
