# Holds the slice's LEF to the routed top in both orientations that the top places it in.
# CHECK_DB=TOP.odb CHECK_LEF=ppe_slice.lef openroad -exit -no_splash scripts/check_slice_orientation.tcl

set root [file normalize [file join [file dirname [info script]] ..]]

set check_name check_slice_orientation
source $root/scripts/check_common.tcl

# The LEF is read as text, not through the database, so that the view handed to the chip is
# what gets judged. A statement that this reader does not know stops the check.
proc read_lef {path macro_name} {
  set handle [open $path]
  set tokens [regexp -all -inline {\S+} [read $handle]]
  close $handle
  set lef [dict create symmetry {} origin {0 0} pins {} size {}]
  set in_macro 0
  set pin ""
  set layer ""
  set section ""
  for {set i 0} {$i < [llength $tokens]} {incr i} {
    set word [lindex $tokens $i]
    if {!$in_macro} {
      if {$word eq "MACRO"} {
        if {[lindex $tokens [incr i]] eq $macro_name} { set in_macro 1 }
      }
      continue
    }
    switch -- $word {
      FOREIGN - CLASS - DIRECTION - USE - SHAPE {
        while {[lindex $tokens $i] ne ";"} { incr i }
      }
      SYMMETRY {
        while {[set next [lindex $tokens [incr i]]] ne ";"} { dict lappend lef symmetry $next }
      }
      ORIGIN {
        dict set lef origin [lrange $tokens [expr {$i + 1}] [expr {$i + 2}]]
        incr i 3
      }
      SIZE {
        dict set lef size [list [lindex $tokens [expr {$i + 1}]] [lindex $tokens [expr {$i + 3}]]]
        incr i 4
      }
      PIN {
        set pin [lindex $tokens [incr i]]
        set section pin
        dict set lef pins $pin {}
      }
      PORT { set section port }
      OBS { set section obs }
      LAYER {
        set layer [lindex $tokens [incr i]]
        incr i
      }
      RECT {
        set box [lrange $tokens [expr {$i + 1}] [expr {$i + 4}]]
        if {[lindex $tokens [expr {$i + 5}]] ne ";"} { error "RECT with a mask or more than four numbers in pin $pin" }
        incr i 5
        if {$section eq "port"} { dict set lef pins $pin [linsert [dict get $lef pins $pin] end [list $layer {*}$box]] }
      }
      END {
        set name [lindex $tokens [expr {$i + 1}]]
        if {$section eq "port"} {
          set section pin
        } elseif {$section eq "obs"} {
          set section ""
        } elseif {$section eq "pin" && $name eq $pin} {
          set section ""
          incr i
        } elseif {$section eq "" && $name eq $macro_name} {
          return $lef
        } else {
          error "unexpected END $name"
        }
      }
      default { error "statement $word in macro $macro_name is not read by this check" }
    }
  }
  error "no complete MACRO $macro_name"
}

# A LEF box (um) of a cell placed with its lower-left corner at x y (um)
proc place_box {box orientation x y width height} {
  lassign $box x0 y0 x1 y1
  switch -- $orientation {
    R0   { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MY   { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    MX   { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    R180 {
      return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]]
    }
  }
  error "orientation $orientation turns the cell, which no SYMMETRY here allows"
}

# the LEF's SYMMETRY words that an orientation needs
set symmetry_needed {R0 {} MY {Y} MX {X} R180 {X Y}}

# Every track pattern of a layer, across its preferred direction: {{origin step count} ...}
proc track_patterns {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} { error "no track grid on $layer_name" }
  set patterns {}
  if {[$layer getDirection] eq "HORIZONTAL"} {
    for {set k 0} {$k < [$grid getNumGridPatternsY]} {incr k} { lappend patterns [$grid getGridPatternY $k] }
  } else {
    for {set k 0} {$k < [$grid getNumGridPatternsX]} {incr k} { lappend patterns [$grid getGridPatternX $k] }
  }
  return [list [$layer getDirection] $patterns]
}

proc on_track {centre patterns} {
  set position [dbu $centre]
  foreach pattern $patterns {
    lassign $pattern origin count step
    set offset [expr {$position - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} { return 1 }
  }
  return 0
}

# Shapes of a supply net's own wiring on a layer that overlap the box (dbu). The net's shapes
# are gathered once, since the top's grid has many thousands.
proc special_hits {net layer_name x0 y0 x1 y1} {
  global special_shapes
  set key "[$net getName] $layer_name"
  if {![info exists special_shapes($key)]} {
    set special_shapes($key) {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          if {[[$sbox getTechLayer] getName] eq $layer_name} {
            lappend special_shapes($key) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        lassign [$sbox getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend special_shapes($key) [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
              [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
          }
        }
      }
    }
  }
  set hits 0
  foreach shape $special_shapes($key) {
    lassign $shape bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} { incr hits }
  }
  return $hits
}

set db_file [check_db_file]
if {![info exists ::env(CHECK_LEF)] || ![file exists $::env(CHECK_LEF)]} { abort "CHECK_LEF names no LEF file" }
set lef_file $::env(CHECK_LEF)
if {[catch {set lef [read_lef $lef_file ppe_slice]} message]} { abort "reading $lef_file: $message" }
if {[catch {read_db $db_file} message]} { abort "reading $db_file: $message" }
if {[catch {
  set block [ord::get_db_block]
  set routing [routing_state]
  note database "$db_file, $routing"
  note lef "$lef_file, SYMMETRY [dict get $lef symmetry], [dict size [dict get $lef pins]] pins"
  if {$routing ne "detailed"} { error "the top is not routed ($routing)" }

  # the LEF against the view that the top was built with
  lassign [dict get $lef size] width height
  set master [[ord::get_db] findMaster ppe_slice]
  if {$master eq "NULL"} { error "the database has no ppe_slice master" }
  set differ {}
  set view_pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lappend view_pins $name
    if {![dict exists $lef pins $name]} {
      lappend differ "$name not in the LEF"
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] \
          [um [$box xMax]] [um [$box yMax]]]
      }
    }
    set lef_boxes [lmap box [dict get $lef pins $name] {format "%s %.3f %.3f %.3f %.3f" {*}$box}]
    if {[lsort $boxes] ne [lsort $lef_boxes]} { lappend differ "$name moved" }
  }
  set extra [lmap name [dict keys [dict get $lef pins]] {expr {$name in $view_pins ? [continue] : $name}}]
  result [expr {[near [um [$master getWidth]] $width] && [near [um [$master getHeight]] $height] &&
                [dict get $lef origin] eq {0 0} && [llength $differ] == 0 && [llength $extra] == 0}] lef.view \
    "LEF $width x $height, origin [dict get $lef origin]; [llength $differ] pins differ from the top's view,\
 [llength $extra] only in the LEF [lrange [concat $differ $extra] 0 4]"

  # instances, each orientation allowed by the SYMMETRY
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ppe_slice"} { lappend slices $inst }
  }
  if {![llength $slices]} { error "no ppe_slice instance" }
  set orientations {}
  foreach inst $slices {
    set name [$inst getName]
    set orientation [$inst getOrient]
    dict lappend orientations $orientation $name
    if {![dict exists $symmetry_needed $orientation]} {
      result 0 symmetry.$name "$orientation turns the slice, which its LEF does not allow"
      continue
    }
    set missing [lmap word [dict get $symmetry_needed $orientation] {
      expr {$word in [dict get $lef symmetry] ? [continue] : $word}
    }]
    result [expr {[llength $missing] == 0}] symmetry.$name \
      "$orientation needs SYMMETRY {[dict get $symmetry_needed $orientation]}, the LEF has {[dict get $lef symmetry]}"
  }
  note orientations [join [lmap {orientation names} $orientations {format "%s %s" $orientation [join $names {, }]}] "; "]

  # every pin of every copy, from the LEF after the copy's mirroring, against the top's tracks and wires
  foreach inst $slices {
    set name [$inst getName]
    set orientation [$inst getOrient]
    set inst_box [$inst getBBox]
    set x [um [$inst_box xMin]]
    set y [um [$inst_box yMin]]
    set sized [expr {[near [um [$inst_box getDX]] $width] && [near [um [$inst_box getDY]] $height]}]
    set off_track {}
    set unreached {}
    set unconnected {}
    set signal_pins 0
    set straps {}
    dict for {pin boxes} [dict get $lef pins] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend unconnected $pin
        continue
      }
      set net [$iterm getNet]
      set supply [expr {[$net getSigType] in {POWER GROUND}}]
      if {!$supply} { incr signal_pins }
      set reached 0
      foreach box $boxes {
        set layer [lindex $box 0]
        lassign [place_box [lrange $box 1 4] $orientation $x $y $width $height] x0 y0 x1 y1
        if {$supply} {
          dict incr straps "$pin shapes"
          if {[special_hits $net $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]} { dict incr straps "$pin reached" }
          continue
        }
        lassign [track_patterns $layer] direction patterns
        set centre [expr {$direction eq "HORIZONTAL" ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
        if {![on_track $centre $patterns]} { lappend off_track [format "%s (%s %.4f)" $pin $layer $centre] }
        set wire [$net getWire]
        if {$wire ne "NULL" && [llength [wire_hits $wire [list $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]]} {
          set reached 1
        }
      }
      if {!$supply && !$reached} { lappend unreached $pin }
    }
    result [expr {$sized && [llength $unconnected] == 0}] place.$name \
      [format "%s at %.3f %.3f, %.3f x %.3f um, %d LEF pins without a net [lrange $unconnected 0 4]" $orientation $x $y \
        [um [$inst_box getDX]] [um [$inst_box getDY]] [llength $unconnected]]
    result [expr {$signal_pins > 0 && [llength $off_track] == 0}] tracks.$name \
      "[llength $off_track] of $signal_pins signal pins off the top's tracks after $orientation [lrange $off_track 0 4]"
    result [expr {$signal_pins > 0 && [llength $unreached] == 0}] wires.$name \
      "[llength $unreached] of $signal_pins signal pins where no top wire of their net lands after $orientation [lrange $unreached 0 4]"
    # The top's stacks land only where its M9 straps cross the slice's M6 straps, so a supply
    # pin needs them on some of its shapes, not on every one.
    set supplies {}
    set supply_ok [expr {[dict size $straps] > 0}]
    foreach key [lsort [dict keys $straps "* shapes"]] {
      set pin [lindex $key 0]
      set reached [expr {[dict exists $straps "$pin reached"] ? [dict get $straps "$pin reached"] : 0}]
      if {!$reached} { set supply_ok 0 }
      lappend supplies "$pin on $reached of [dict get $straps $key] shapes"
    }
    result $supply_ok supply.$name "top grid after $orientation: [join $supplies {, }]"
  }
} message]} { abort $message }

finish
