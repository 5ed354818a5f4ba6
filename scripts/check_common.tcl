# Result lines, open rows and database state for the project's own layout checks

# The including script sets check_name to its own name first.
set root [file normalize [file join [file dirname [info script]] ..]]

# A miss listed in signoff/pending as CHECK.ITEM (CHECK is the script's name) is reported open.
# A listed item that passes is a failure, so that the row gets removed.
proc read_pending {name} {
  global root
  set items {}
  if {![file exists $root/signoff/pending]} { return $items }
  set handle [open $root/signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp "^[string map {. \\.} $name]\\.(\\S+)" $line -> item]} { lappend items $item }
  }
  close $handle
  return $items
}

set failures 0
set opened 0
set unjudged 0
proc result {ok item text} {
  global failures opened pending
  set listed [expr {$item in $pending}]
  if {$ok && $listed} {
    set word FAIL
    set text "$text (passes, but signoff/pending still lists it)"
    incr failures
  } elseif {$ok} {
    set word ok
  } elseif {$listed} {
    set word open
    incr opened
  } else {
    set word FAIL
    incr failures
  }
  puts [format "%-4s %-22s %s" $word $item $text]
}

# An item that this database cannot show yet. It fails nothing and never counts as a pass.
proc not_judged {item text} {
  global unjudged
  incr unjudged
  puts [format "%-4s %-22s not judged: %s" -- $item $text]
}

proc note {item text} {
  puts [format "%-4s %-22s %s" note $item $text]
}

# Last line and exit status; an error anywhere in the check is a failure.
proc finish {} {
  global failures opened unjudged check_name
  puts "$check_name: $failures failed, $opened open, $unjudged not judged"
  exit [expr {$failures ? 1 : 0}]
}

proc abort {message} {
  global check_name
  puts "FAIL $check_name could not run: $message"
  exit 1
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }
proc near {a b} { return [expr {abs($a - $b) < 0.0005}] }

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[um [$box xMin]] < $x1 - 0.0005 && [um [$box xMax]] > $x0 + 0.0005 &&
                [um [$box yMin]] < $y1 - 0.0005 && [um [$box yMax]] > $y0 + 0.0005}]
}

proc check_db_file {} {
  if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} { abort "CHECK_DB names no database" }
  if {![file exists $::env(CHECK_DB)]} { abort "no database $::env(CHECK_DB)" }
  return $::env(CHECK_DB)
}

# detailed (signal wires), global (route guides only) or placed
proc routing_state {} {
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [$wire length] > 0} { return detailed }
    if {[llength [$net getGuides]]} { set guided 1 }
  }
  return [expr {$guided ? "global" : "placed"}]
}

# Fillers and decaps have no function, so they count neither as cells nor as intruders.
proc physical_only {master} {
  set name [$master getName]
  return [expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* $name] ||
                [string match DECAP* $name]}]
}

# Track positions of a layer in its preferred direction: {offset pitch direction}
proc track_grid {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { error "no track grid on $layer_name" }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list [um $origin] [um $step] [$layer getDirection]]
}

# Boxes of a wire on the named layers that overlap the box x0 y0 x1 y1 (dbu), as "LAYER x y"
proc wire_hits {wire layers x0 y0 x1 y1} {
  set hits {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] via_x via_y
        set boxes {}
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
            [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
        }
      } else {
        set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      foreach box $boxes {
        lassign $box layer bx0 by0 bx1 by1
        if {$layer in $layers && $bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
          lappend hits [format "%s %.3f %.3f" $layer [um $bx0] [um $by0]]
        }
      }
    }
  }
  return $hits
}

# The specification's Vt mix: SLVT at most this share of the cells, LVT unrestricted
set slvt_limit 35.0

# standard cells with a function: {cells slvt}
proc vt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $cells $slvt]
}

# Fault runs set CHECK_IGNORE_PENDING, so that a planted fault shows as a failure even on a listed item.
set pending {}
if {![info exists ::env(CHECK_IGNORE_PENDING)]} { set pending [read_pending $check_name] }
