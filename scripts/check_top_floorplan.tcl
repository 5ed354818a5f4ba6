# Holds a placed or routed comber_ppe database to the floorplan targets.
# CHECK_DB=DB openroad -exit -no_splash scripts/check_top_floorplan.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/comber_ppe/settings.tcl

set check_name check_top_floorplan
source $root/scripts/check_common.tcl

proc on_grid {value step {offset 0}} {
  set units [expr {($value - $offset) / $step}]
  return [expr {abs($units - round($units)) < 1e-4}]
}

proc box_text {box} {
  return [format "(%.3f, %.3f) to (%.3f, %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set db_file [check_db_file]
if {[catch {read_db $db_file} message]} { abort "reading $db_file: $message" }
if {[catch {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set routing [routing_state]
  note database "$db_file, $routing"

  # outlines of the slice and the die
  set slice_master [[ord::get_db] findMaster ppe_slice]
  if {$slice_master eq "NULL"} { error "the database has no ppe_slice master" }
  set lef_width [um [$slice_master getWidth]]
  set lef_height [um [$slice_master getHeight]]
  result [expr {[near $lef_width $slice_width] && [near $lef_height $slice_height]}] outline.slice \
    [format "slice LEF %.3f x %.3f um, planned %.3f x %.3f" $lef_width $lef_height $slice_width $slice_height]
  set die_rectangle [[$block getDieAreaPolygon] isRect]
  result [expr {$die_rectangle && [um [$die xMin]] == 0 && [um [$die yMin]] == 0 && [near [um [$die xMax]] $die_width] &&
                [near [um [$die yMax]] $die_height]}] outline.die \
    [format "die %s, planned %.3f x %.3f" [box_text $die] $die_width $die_height]
  result [expr {[on_grid $spine_width $grid_x] && [on_grid $slice_width $grid_x] && [on_grid $slice_height $grid_y] &&
                [on_grid $channel_height $grid_y] && [on_grid $edge_strip $grid_x]}] outline.grid \
    [format "spine %.3f, slice %.3f x %.3f, channel %.3f, strip %.3f um on the %.3f x %.2f grid" \
      $spine_width $slice_width $slice_height $channel_height $edge_strip $grid_x $grid_y]

  # slices: corner, orientation, fixed
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ppe_slice"} { lappend slices [$inst getName] }
  }
  result [expr {[llength $slices] == [llength $slice_places] / 3}] slices.count "[llength $slices] ppe_slice instances"
  foreach {name corner orientation} $slice_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      result 0 slices.$name "no instance"
      continue
    }
    set box [$inst getBBox]
    set x [expr {[string index $corner 1] eq "W" ? $edge_strip : $spine_x1}]
    set y [expr {[string index $corner 0] eq "S" ? 0 : $upper_y}]
    result [expr {[near [um [$box xMin]] $x] && [near [um [$box yMin]] $y] && [$inst getOrient] eq $orientation &&
                  [$inst getPlacementStatus] in {FIRM LOCKED}}] slices.$name \
      [format "%s %s at %.3f %.3f, %s (planned %s at %.3f %.3f)" [$inst getOrient] [$inst getPlacementStatus] \
        [um [$box xMin]] [um [$box yMin]] $corner $orientation $x $y]
  }

  # Each slice's channel pins on the edge that faces its die edge, the others on the edge that faces the spine
  set wrong_edge {}
  set pins 0
  foreach name $slices {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set west_half [expr {[um [$box xMin]] + [um [$box xMax]] < $die_width}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      incr pins
      set pin_box [$iterm getBBox]
      set at_west [expr {[$pin_box xMin] == [$box xMin]}]
      set at_east [expr {[$pin_box xMax] == [$box xMax]}]
      set outer [string match ch_* [$mterm getName]]
      set want_west [expr {$outer == $west_half}]
      if {!($want_west ? $at_west : $at_east)} { lappend wrong_edge "$name/[$mterm getName]" }
    }
  }
  result [expr {$pins > 0 && [llength $wrong_edge] == 0}] slices.pin_edges \
    "[llength $wrong_edge] of $pins slice pins off their edge (channel pins outward, others toward the spine) [lrange $wrong_edge 0 4]"

  # every slice signal pin on a top track of its layer (review finding R11)
  set off_track {}
  set pins 0
  foreach name $slices {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
      lassign [track_grid $layer] offset pitch direction
      set pin_box [$iterm getBBox]
      if {$direction eq "HORIZONTAL"} {
        set centre [expr {([um [$pin_box yMin]] + [um [$pin_box yMax]]) / 2}]
      } else {
        set centre [expr {([um [$pin_box xMin]] + [um [$pin_box xMax]]) / 2}]
      }
      incr pins
      if {![on_grid $centre $pitch $offset]} { lappend off_track "$name/[$mterm getName] ($layer $centre)" }
    }
  }
  result [expr {$pins > 0 && [llength $off_track] == 0}] slices.tracks \
    "[llength $off_track] of $pins slice pins off the top's tracks [lrange $off_track 0 4]"

  # plain channels between the lower and upper slice of each side, measured between the placed slices
  set channels {}
  set channel_ok 1
  foreach {lower upper} {u_slice0 u_slice2 u_slice1 u_slice3} {
    set lower_inst [$block findInst $lower]
    set upper_inst [$block findInst $upper]
    if {$lower_inst eq "NULL" || $upper_inst eq "NULL"} {
      set channel_ok 0
      lappend channels "$lower or $upper missing"
      continue
    }
    set lower_box [$lower_inst getBBox]
    set upper_box [$upper_inst getBBox]
    set gap [expr {[um [$upper_box yMin]] - [um [$lower_box yMax]]}]
    set x0 [um [expr {max([$lower_box xMin], [$upper_box xMin])}]]
    set x1 [um [expr {min([$lower_box xMax], [$upper_box xMax])}]]
    set cells 0
    foreach inst [$block getInsts] {
      if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 [um [$lower_box yMax]] $x1 [um [$upper_box yMin]]]} { incr cells }
    }
    if {$gap < 8.0 || $gap > 12.0 || $cells > 0 || $x1 <= $x0} { set channel_ok 0 }
    lappend channels [format "%s to %s %.3f um with %d cells" $lower $upper $gap $cells]
  }
  result $channel_ok channel "[join $channels {, }] (8 to 12 um, plain)"

  # notch: half the measured spine deep by the multiple of 8.64 nearest a fifth of the height, blocked on every layer
  set spine_x0_placed [um [[[$block findInst u_slice0] getBBox] xMax]]
  set spine_x1_placed [um [[[$block findInst u_slice1] getBBox] xMin]]
  set spine_placed [expr {$spine_x1_placed - $spine_x0_placed}]
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box yMin]] == 0 && [um [$box xMin]] > $spine_x0_placed && [um [$box xMax]] < $spine_x1_placed} { set notch $box }
  }
  if {$notch eq ""} {
    result 0 outline.notch "no placement blockage on the south edge of the spine"
  } else {
    set notch_x0_placed [um [$notch xMin]]
    set notch_x1_placed [um [$notch xMax]]
    set notch_depth_placed [um [$notch yMax]]
    set layers {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[near [um [$box xMin]] $notch_x0_placed] && [near [um [$box xMax]] $notch_x1_placed] && [um [$box yMin]] == 0 &&
          [near [um [$box yMax]] $notch_depth_placed]} { lappend layers [[$box getTechLayer] getName] }
    }
    set open_layers {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $layers} { lappend open_layers [$layer getName] }
    }
    set in_notch {}
    foreach inst [$block getInsts] {
      if {[$inst isPlaced] && [overlaps [$inst getBBox] $notch_x0_placed 0 $notch_x1_placed $notch_depth_placed]} {
        lappend in_notch [$inst getName]
      }
    }
    set width_placed [expr {$notch_x1_placed - $notch_x0_placed}]
    set centred [near [expr {$notch_x0_placed + $notch_x1_placed}] [expr {$spine_x0_placed + $spine_x1_placed}]]
    result [expr {[near $width_placed [expr {$spine_placed / 2}]] && $centred &&
                  abs($notch_depth_placed - [um [$die dy]] / 5) <= $grid_y / 2 && [on_grid $notch_depth_placed $grid_y] &&
                  [llength $open_layers] == 0 && [llength $in_notch] == 0}] outline.notch \
      [format "%.3f x %.3f um at x %.3f (spine %.3f wide, a fifth of the height %.2f), open on {%s}, %d cells in it" \
        $width_placed $notch_depth_placed $notch_x0_placed $spine_placed [expr {[um [$die dy]] / 5}] \
        [join $open_layers { }] [llength $in_notch]]
  }

  # sensor: place, orientation and pins on its south edge
  set sensors {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tv_sensor"} { lappend sensors $inst }
  }
  if {[llength $sensors] != 1} { error "[llength $sensors] tv_sensor instances" }
  set sensor [lindex $sensors 0]
  set sensor_box [$sensor getBBox]
  set sensor_cx [expr {([um [$sensor_box xMin]] + [um [$sensor_box xMax]]) / 2}]
  set sensor_cy [expr {([um [$sensor_box yMin]] + [um [$sensor_box yMax]]) / 2}]
  result [expr {[$sensor getName] eq "u_sensor" && [near $sensor_cx $centre_x] && [near $sensor_cy [expr {$die_height / 2}]] &&
                [$sensor getOrient] eq "R0" && [$sensor getPlacementStatus] in {FIRM LOCKED}}] sensor.place \
    [format "%s %s %s, centre %.3f %.3f (spine centre %.3f %.3f)" [$sensor getName] [$sensor getOrient] \
      [$sensor getPlacementStatus] $sensor_cx $sensor_cy $centre_x [expr {$die_height / 2}]]
  set off_south {}
  set sensor_pins 0
  foreach iterm [$sensor getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr sensor_pins
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    if {[[$iterm getBBox] yMin] != [$sensor_box yMin] || $layer ne "M5"} { lappend off_south "[$mterm getName] $layer" }
  }
  result [expr {$sensor_pins > 0 && [llength $off_south] == 0}] sensor.pins \
    "[llength $off_south] of $sensor_pins signal pins off the south edge or off M5 [lrange $off_south 0 4]"

  # sensor keep-out: no cell within 4 um, and M1 to M4 obstructed over it
  set keep_x0 [expr {[um [$sensor_box xMin]] - $sensor_keepout}]
  set keep_y0 [expr {[um [$sensor_box yMin]] - $sensor_keepout}]
  set keep_x1 [expr {[um [$sensor_box xMax]] + $sensor_keepout}]
  set keep_y1 [expr {[um [$sensor_box yMax]] + $sensor_keepout}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} { lappend intruders [$inst getName] }
  }
  result [expr {abs($sensor_keepout - 4.0) < 1e-9 && [llength $intruders] == 0}] sensor.keepout \
    "[llength $intruders] cells within $sensor_keepout um of the sensor [lrange $intruders 0 4]"
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[um [$box xMin]] <= $keep_x0 + 0.0005 && [um [$box yMin]] <= $keep_y0 + 0.0005 &&
        [um [$box xMax]] >= $keep_x1 - 0.0005 && [um [$box yMax]] >= $keep_y1 - 0.0005} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set below_m5 {M1 M2 M3 M4}
  set open_layers [lmap layer $below_m5 {expr {$layer in $blocked ? [continue] : $layer}}]
  result [expr {[llength $open_layers] == 0}] sensor.obstruction "keep-out obstructed on {[join $blocked { }]}, open on {[join $open_layers { }]}"

  # sensor crossing: no signal wire below M5 over the sensor itself
  if {$routing ne "detailed"} {
    not_judged sensor.wires "needs a routed database ($routing)"
  } else {
    set crossing {}
    set wires 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      incr wires
      foreach hit [wire_hits $wire $below_m5 [$sensor_box xMin] [$sensor_box yMin] [$sensor_box xMax] [$sensor_box yMax]] {
        lappend crossing "[$net getName] $hit"
      }
    }
    result [expr {$wires > 0 && [llength $crossing] == 0}] sensor.wires \
      "[llength $crossing] shapes on M1 to M4 over the sensor [box_text $sensor_box], $wires signal wires read [lrange $crossing 0 4]"
  }

  # port sides
  set wrong {}
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x0 [um [$pin_box xMin]]
    set y0 [um [$pin_box yMin]]
    set x1 [um [$pin_box xMax]]
    set y1 [um [$pin_box yMax]]
    incr counted
    if {[string match host_* $name] || $name in {clk rst_n}} {
      set west_wall [expr {[near $x1 $notch_x0] && $y1 <= $notch_depth}]
      set east_wall [expr {[near $x0 $notch_x1] && $y1 <= $notch_depth}]
      set north_wall [expr {[near $y0 $notch_depth] && $x0 >= $notch_x0 && $x1 <= $notch_x1}]
      set ok [expr {$name eq "clk" ? $north_wall : $west_wall || $east_wall || $north_wall}]
    } elseif {[regexp {^ch([0-3])_} $name -> number]} {
      set corner [lindex $slice_places [expr {[lsearch $slice_places u_slice$number] + 1}]]
      set low [expr {[string index $corner 0] eq "S" ? 0 : $upper_y}]
      set high [expr {$low + $slice_height}]
      set edge [expr {[string index $corner 1] eq "W" ? [near $x0 0] : [near $x1 $die_width]}]
      set ok [expr {$edge && $y0 >= $low && $y1 <= $high}]
    } elseif {[regexp {^(apb_|scan_|throttle$|pclk$|presetn$)} $name]} {
      set ok [expr {[near $y0 0] && $x0 >= $spine_x0 && $x1 <= $spine_x1 && ($x1 <= $notch_x0 || $x0 >= $notch_x1)}]
    } else {
      set ok 0
    }
    if {!$ok} { lappend wrong "$name ($x0 $y0)" }
  }
  result [expr {$counted > 0 && [llength $wrong] == 0}] pins.sides "[llength $wrong] of $counted ports off their side [lrange $wrong 0 4]"

  # layers: signal pins at M7 at most, supply pins only on M9
  set high_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [[$pin_box getTechLayer] getName]
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        if {(!$supply && $layer in {M8 M9 Pad}) || ($supply && $layer ne "M9")} { lappend high_pins "[$bterm getName] $layer" }
      }
    }
  }
  result [expr {[llength $high_pins] == 0 && $max_routing_layer eq "M7"}] layers \
    "signal routing to $max_routing_layer, [llength $high_pins] pins on the wrong layer [lrange [lsort -unique $high_pins] 0 4]"

  # Vt mix of the top's own cells. The slices are held to the same share at their level, so the engine is too.
  lassign [vt_count] cells slvt
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  result [expr {$cells > 0 && $share <= $slvt_limit}] vt.slvt [format "%.1f%% of %d cells in SLVT (at most %.0f%%)" $share $cells $slvt_limit]

  # rows in use, for the record
  set cell_area {all 0.0 spine 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master] || ![$inst isPlaced]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    dict set cell_area all [expr {[dict get $cell_area all] + $area}]
    set inst_box [$inst getBBox]
    if {[um [$inst_box xMin]] >= $spine_x0 - 0.0005 && [um [$inst_box xMax]] <= $spine_x1 + 0.0005} {
      dict set cell_area spine [expr {[dict get $cell_area spine] + $area}]
    }
  }
  set row_area {all 0.0 spine 0.0}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set area [expr {[um [$row_box dx]] * [um [$row_box dy]]}]
    dict set row_area all [expr {[dict get $row_area all] + $area}]
    if {[um [$row_box xMin]] >= $spine_x0 - 0.0005 && [um [$row_box xMax]] <= $spine_x1 + 0.0005} {
      dict set row_area spine [expr {[dict get $row_area spine] + $area}]
    }
  }
  foreach region {all spine} label {"all rows" "spine rows"} {
    set rows [dict get $row_area $region]
    note rows.$region [format "cells and taps take %.0f of %.0f um2 of %s (%.1f%%)" [dict get $cell_area $region] \
      $rows $label [expr {$rows > 0 ? 100.0 * [dict get $cell_area $region] / $rows : 0.0}]]
  }
} message]} { abort $message }

finish
