# comber_ppe: the last detailed-route violations of the routed top mended in place, after the
# slew rounds. The ECO and slew rounds route every net again from its guides, and in run r27
# that route ended with 4 violations after its 40 passes (M4 wires against the supply via stack
# of the M5 strap on the notch's west wall, just above the notch), the same 4 in both ECO rounds,
# since each starts from the same guides. Here the wires of the violating nets and of every net
# on a cell within eco_rip_margin of a violation are taken out and routed again around the
# routes that stay, up to three times; a violation that is left stops the stage. A route with
# no violation passes through unchanged. A violation against an obstruction first moves the cells
# beside it (move_cells_off_obstructions).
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

# Violations against an obstruction (the notch's or the sensor keep-out's) come from a cell that
# stands at the obstruction's edge with its pin's M2 within spacing of it: r28's last route left
# the repair buffer wire7603 at the sensor keep-out with one M2 spacing violation that 40 passes
# kept. Each cell within 0.3 um of such a violation moves 8 sites (0.432 um) away from it in x and
# is legalized, with every other cell held in place.
proc move_cells_off_obstructions {report} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set moved 0
  set sources ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
    if {[string first obstruction: $sources] < 0} continue
    set margin 0.3
    set bx0 [expr {round(($x0 - $margin) * $dbu)}]
    set by0 [expr {round(($y0 - $margin) * $dbu)}]
    set bx1 [expr {round(($x1 + $margin) * $dbu)}]
    set by1 [expr {round(($y1 + $margin) * $dbu)}]
    set cx [expr {($x0 + $x1) / 2.0 * $dbu}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
      if {[$master getType] ne "CORE"} continue
      set box [$inst getBBox]
      if {[$box xMax] < $bx0 || [$box xMin] > $bx1 || [$box yMax] < $by0 || [$box yMin] > $by1} continue
      set icx [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set step [expr {round(0.432 * $dbu) * ($icx >= $cx ? 1 : -1)}]
      lassign [$inst getLocation] ix iy
      $inst setLocation [expr {$ix + $step}] $iy
      puts [format "route_clean: %s moves %.3f um off the obstruction at (%.3f, %.3f)" [$inst getName] [expr {double($step) / $dbu}] $x0 $y0]
      lappend ::moved_cells $inst
      incr moved
    }
  }
  return $moved
}

# The signal and clock nets of every cell within margin um of the given cells, themselves
# included. In run r28 the clean-up's first incremental route stopped on DRT-1231 at a
# scan-enable pin that no listed net touched: once a cell had moved beside it, the router found
# no access to it past the wires that stayed, and after the stop it had lost every wire, so
# that the retry routed every net again from its guides. The nets of a moved cell's new
# neighbours are therefore routed again with it, from the first attempt.
proc nets_beside {cells margin} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $margin]
  set boxes [lmap cell $cells {
    set box [$cell getBBox]
    list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
  }]
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    set near 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$cell xMax] >= $x0 && [$cell xMin] <= $x1 && [$cell yMax] >= $y0 && [$cell yMin] <= $y1} { set near 1; break }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] 1 }
    }
  }
  return [dict keys $nets]
}

# A marker that a round of rip-up and reroute keeps sits at a cell's pin access. In the slice's
# hold round of run r33, 38 markers at new hold buffers stayed through 60 passes of a full route
# and through rip-up of every net within 2 um, and moving each such buffer by one site cleared
# them all in one route. Here, from the second round on, each cell under a marker that owns
# one of the marker's nets moves one site right, else left, else three sites either way, where
# the row is free, and its nets and its new neighbours' are routed again.
proc move_cells_at_markers {report} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSpacing]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set sources [regexp -all -inline {srcs:[^\n]*} $text]
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  if {[llength $sources] != [llength $boxes] / 5} { error "route_clean: unparsed markers in $report" }
  set movers {}
  set index 0
  foreach {all x0 y0 x1 y1} $boxes {
    set nets [regsub -all {net:} [string range [lindex $sources $index] 5 end] {}]
    incr index
    set cx [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]]
    set cy [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
      set box [$inst getBBox]
      if {$cx < [$box xMin] || $cx > [$box xMax] || $cy < [$box yMin] || $cy > [$box yMax]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] in $nets} { dict set movers [$inst getName] $inst }
      }
    }
  }
  foreach inst [dict values $movers] {
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set moved 0
    foreach step {1 -1 3 -3} {
      set nx [expr {$x + $step * $site}]
      if {[row_free $inst $nx [expr {$nx + $width}]]} {
        $inst setLocation $nx $y
        set moved $step
        break
      }
    }
    puts "route_clean: [$inst getName] at a marker moved by $moved sites"
    if {$moved != 0} { lappend ::moved_cells $inst }
  }
  check_placement -verbose
  return [llength [dict keys $movers]]
}

# whether the span from x0 to x1 in an instance's row is inside the core and holds no other cell
proc row_free {inst x0 x1} {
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

set report $::env(STAGE_DRC)
set violations [eco_violation_count $report]
set moved_nets {}
set moved_cells {}
set started 0
if {$violations > 0} {
  set before [eco_snapshot]
  # the incremental global route starts before any cell moves
  global_route -start_incremental
  set started 1
  if {[move_cells_off_obstructions $report] > 0} {
    eco_legalize $before
    set moved_nets [lsort -unique [concat [eco_changed_nets $before] [nets_beside $moved_cells $eco_rip_margin]]]
    puts "route_clean: [llength $moved_nets] nets on the moved cells and their neighbours"
  }
}
puts "route_clean: $violations violations in the route that the slew rounds left ($report)"
for {set round 0} {$round < 3 && $violations > 0} {incr round} {
  if {$round > 0} {
    set moved_cells {}
    if {[move_cells_at_markers $report] > 0} {
      set moved_nets [nets_beside $moved_cells $eco_rip_margin]
      puts "route_clean: [llength $moved_nets] nets on the cells moved at markers and their neighbours"
    }
  }
  set nets [lsort -unique [concat $moved_nets [eco_violation_nets $report] [eco_nearby_nets $report $eco_rip_margin]]]
  puts "route_clean round $round: [llength $nets] nets routed again"
  set next $reports/5_7_clean${round}_drc.rpt
  if {!$started} { global_route -start_incremental }
  set started 0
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
