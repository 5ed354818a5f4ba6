# Placement snapshots and incremental routing for ECO stages on a routed database

proc eco_snapshot {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $placed
}

# Cells that were placed before the repair stay where they are, so that only new and resized
# cells move in legalization and the routes of their neighbours stay valid.
proc eco_legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lrange [dict get $before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# signal nets on every cell that is new, moved or resized since the snapshot
proc eco_changed_nets {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set changed [$net getName] 1 }
    }
  }
  return [dict keys $changed]
}

# nets named in a detailed-route violation list ("srcs: net:NAME ...")
proc eco_violation_nets {report} {
  set nets {}
  if {![file exists $report]} { return $nets }
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [regexp -all -inline {net:\S+} $line] {
      set name [string range $source 4 end]
      if {$name ni {VDD VSS}} { dict set nets $name 1 }
    }
  }
  close $handle
  return [dict keys $nets]
}

# signal and clock nets of every cell within margin um of a violation's box in a
# detailed-route report, so that a round can move the neighbours' wires too
proc eco_nearby_nets {report margin} {
  set block [ord::get_db_block]
  set boxes {}
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
      lappend boxes [list [ord::microns_to_dbu [expr {$x0 - $margin}]] [ord::microns_to_dbu [expr {$y0 - $margin}]] \
        [ord::microns_to_dbu [expr {$x1 + $margin}]] [ord::microns_to_dbu [expr {$y1 + $margin}]]]
    }
    close $handle
  }
  set nets {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    set near 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$cell xMax] >= $x0 && [$cell xMin] <= $x1 && [$cell yMax] >= $y0 && [$cell yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {!$near || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] 1 }
    }
  }
  return [dict keys $nets]
}

proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Routes the named nets again. A pin that lost its access point stops detailed_route with
# DRT-1231 even on a net that was not touched; that net's wires are destroyed as well and
# the route is repeated, at most five times. The caller starts the incremental global route
# before its edits.
proc eco_reroute {names route_args} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    if {$attempt > 0} { global_route -start_incremental }
    puts "eco: [eco_destroy_wires $names] nets routed again"
    global_route -end_incremental
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} { return }
    # The Tcl error carries only the message code; the pin is in the logged line.
    if {![regexp {Pin (\S+) does not have access point} "$message\n$output" -> pin]} { error $message }
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    # The database keeps the escapes of some names and not of others.
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "eco: no instance for pin $pin after: $message" }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set net [[$iterm getNet] getName]
    lappend names $net
    puts "eco: DRT-1231 on $pin, net $net is routed again"
  }
  error "eco: detailed route still stops on a pin without access after five attempts"
}

# Routes every signal and clock net again from its guides: the incremental global route takes
# the changed nets, then the wires of all nets are destroyed and the detailed router starts as
# the detailed-route stage does. On the top, an incremental detailed route stopped with DRT-1231
# on pins that new neighbours had crowded, and routing the nets around them again left 49 to 226
# violations (run r18); the full route of the same placement had ended with none.
proc eco_route_all {route_args} {
  set block [ord::get_db_block]
  global_route -end_incremental
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: wires of $count nets destroyed, every net is routed again from its guides"
  detailed_route {*}$route_args
}

# violations in a detailed-route list; a list that is missing stops the stage
proc eco_violation_count {report} {
  if {![file exists $report]} { error "eco: no violation list $report" }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
