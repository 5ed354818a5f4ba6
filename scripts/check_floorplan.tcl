# Holds a placed or routed ppe_slice database and the flow's settings to the floorplan and scan targets.
# CHECK_DB=DB openroad -exit scripts/check_floorplan.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/ppe_slice/settings.tcl

set check_name check_floorplan
source $root/scripts/check_common.tcl

set db_file [check_db_file]
if {[catch {read_db $db_file} message]} { abort "reading $db_file: $message" }
if {[catch {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  note database "$db_file, [routing_state]"

  # settings
  result [expr {$max_routing_layer eq "M6" && $min_routing_layer eq "M2"}] settings.layers \
    "signal layers $min_routing_layer to $max_routing_layer (the slice owns M1 to M6)"
  result [expr {$pin_layer in {M4 M6}}] settings.pin_layer "pins on $pin_layer"
  result [expr {abs($utilization_target - 54.0) < 0.01}] settings.utilization "target $utilization_target%"
  result [expr {$slvt_limit_pct <= $slvt_limit}] settings.vt "flow stops above $slvt_limit_pct% SLVT"

  # outline
  set die [$block getDieArea]
  set core [$block getCoreArea]
  result [expr {abs([um [$die dx]] - $die_width) < 0.0005 && abs([um [$die dy]] - $die_height) < 0.0005}] outline \
    "[um [$die dx]] x [um [$die dy]] um"
  set width_units [expr {[um [$die dx]] / $grid_x}]
  set height_units [expr {[um [$die dy]] / $grid_y}]
  result [expr {abs($width_units - round($width_units)) < 1e-6 && abs($height_units - round($height_units)) < 1e-6}] \
    outline.grid "[format %.3f $width_units] units of $grid_x by [format %.3f $height_units] units of $grid_y"

  # utilization: cells, taps and macros over the core
  set cell_area 0.0
  set macro_area 0.0
  set placed_cells 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[physical_only $master]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced]} { incr placed_cells } else { incr unplaced }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  # The target is set for die cost, so a slice denser than 54% meets it and a sparser one does not.
  result [expr {$utilization >= $utilization_target}] utilization \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; at least %.0f%%)" \
      $utilization $cell_area $macro_area $core_area $utilization_target]
  result [expr {$unplaced == 0 && $placed_cells > 0}] placed "$placed_cells cells placed, $unplaced not"

  # Vt mix: SLVT at most the specification's share of the cells, fillers and decaps aside
  lassign [vt_count] cells slvt
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  result [expr {$cells > 0 && $share <= $slvt_limit}] vt.slvt [format "%.1f%% of %d cells in SLVT (at most %.0f%%)" $share $cells $slvt_limit]

  # macros: position, orientation, pins toward the logic column, keep-outs
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
  }
  result [expr {[llength $srams] == [llength $macro_rows] / 5}] macros.count "[llength $srams] SRAMs"
  foreach {reference cell x y orientation} $macro_rows {
    set found ""
    foreach inst $srams {
      set box [$inst getBBox]
      if {[[$inst getMaster] getName] eq $cell && abs([um [$box xMin]] - $x) < 0.0005 && abs([um [$box yMin]] - $y) < 0.0005} {
        set found $inst
      }
    }
    if {$found eq ""} {
      result 0 macros.$reference "no $cell at $x $y"
      continue
    }
    set actual [$found getOrient]
    set pins_west [expr {$actual in {R0 MX}}]
    set box [$found getBBox]
    set faces_logic [expr {(([um [$box xMin]] + [um [$box xMax]]) / 2 < $die_width / 2) != $pins_west}]
    result [expr {$actual eq $orientation && $faces_logic && [$found getPlacementStatus] in {FIRM LOCKED}}] \
      macros.$reference "[$found getName] $actual at $x $y, pins [expr {$pins_west ? "west" : "east"}]"
    set halo [$found getHalo]
    set halo_ok [expr {$halo ne "NULL"}]
    if {$halo_ok} {
      foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
        if {[um $side] < $macro_halo - 0.0005} { set halo_ok 0 }
      }
    }
    set x0 [expr {[$box xMin] - [ord::microns_to_dbu $macro_halo]}]
    set y0 [expr {[$box yMin] - [ord::microns_to_dbu $macro_halo]}]
    set x1 [expr {[$box xMax] + [ord::microns_to_dbu $macro_halo]}]
    set y1 [expr {[$box yMax] + [ord::microns_to_dbu $macro_halo]}]
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [physical_only [$inst getMaster]] || ![$inst isPlaced]} continue
      set cell_box [$inst getBBox]
      if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
        incr intruders
      }
    }
    result [expr {$halo_ok && $intruders == 0}] keepout.$reference "$macro_halo um halo, $intruders cells inside it"
  }

  # pin sides and tracks: inner groups on x = 0, outer groups on x = die width, clk in the middle
  proc ports_of {block groups} {
    set names {}
    foreach {label members} $groups {
      foreach member $members {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $member -> bus from to]} {
          for {set bit $from} {$bit <= $to} {incr bit} { lappend names "$bus\[$bit\]" }
          continue
        }
        foreach bterm [$block getBTerms] {
          if {[$bterm getName] eq $member || [regexp "^$member\\\[\\d+\\\]\$" [$bterm getName]]} {
            lappend names [$bterm getName]
          }
        }
      }
    }
    return $names
  }
  set inner [concat clk [ports_of $block $inner_lower_groups] [ports_of $block $inner_upper_groups]]
  set outer [ports_of $block $outer_groups]
  set wrong_side {}
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {[llength $boxes] != 1} { lappend wrong_side $name; continue }
    set box [lindex $boxes 0]
    if {$name in $inner} {
      if {[$box xMin] != [$die xMin]} { lappend wrong_side $name }
    } elseif {$name in $outer} {
      if {[$box xMax] != [$die xMax]} { lappend wrong_side $name }
    } else {
      lappend wrong_side $name
    }
  }
  result [expr {[llength $wrong_side] == 0 && $signal_ports == [llength $inner] + [llength $outer]}] pins.sides \
    "[llength $inner] inner, [llength $outer] outer, [llength $wrong_side] elsewhere [lrange $wrong_side 0 4]"
  set clk_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set clk_y [um [expr {([$clk_box yMin] + [$clk_box yMax]) / 2}]]
  result [expr {abs($clk_y - $die_height / 2) <= $pin_track_pitch / 2}] pins.clock "clk at y $clk_y, middle [expr {$die_height / 2}]"

  # Every pin on the top's tracks in R0 and MY, in the lower and the upper pair, at the top's placements:
  # a 4.32 um edge strip, a 50.112 um spine and an 8.64 um channel (10, 116 and 1 grid units).
  set strip [expr {10 * $grid_x}]
  set spine [expr {116 * $grid_x}]
  set east [expr {$strip + $die_width + $spine}]
  set north [expr {$die_height + $grid_y}]
  set placements [list u_slice0 MY $strip 0 u_slice1 R0 $east 0 u_slice2 MY $strip $north u_slice3 R0 $east $north]
  set track_grid {M3 {x 0.009 0.036} M4 {y 0.012 0.048} M5 {x 0.012 0.048} M6 {y 0.016 0.064}}
  set off_track {}
  foreach {instance orientation origin_x origin_y} $placements {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {![dict exists $track_grid $layer]} { lappend off_track "[$bterm getName]:$layer"; continue }
          lassign [dict get $track_grid $layer] axis offset pitch
          set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
          set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
          if {$orientation eq "MY"} { set cx [expr {$die_width - $cx}] }
          set at [expr {$axis eq "x" ? $origin_x + $cx : $origin_y + $cy}]
          set steps [expr {($at - $offset) / $pitch}]
          if {abs($steps - round($steps)) > 0.01} { lappend off_track "$instance:[$bterm getName]" }
        }
      }
    }
  }
  result [expr {[llength $off_track] == 0}] pins.top_tracks \
    "[llength $off_track] pin positions off the top's tracks over 4 placements [lrange $off_track 0 4]"

  # routing layers: pins and grid within M1 to M6 (signal wiring comes with routing, after this check)
  set top_level [[$tech findLayer M6] getRoutingLevel]
  set above {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend above "[$net getName]:[$layer getName]" }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above "[$bterm getName]:pin" }
      }
    }
  }
  set supply_pins {}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { lappend supply_pins "$name:none"; continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} { lappend supply_pins "$name:[[$box getTechLayer] getName]" }
      }
    }
  }
  result [expr {[llength $above] == 0}] layers.top "[llength $above] shapes above M6 [lrange $above 0 4]"
  result [expr {[llength $supply_pins] == 0}] layers.supply_pins "VDD and VSS pins on M6 only [lrange $supply_pins 0 4]"

  # scan: every register a scan flop whose SE comes from scan_en through buffers only,
  # except those with an asynchronous set or reset, and every clock gate's SE from scan_en too
  proc from_port {net port depth} {
    global enable_nets
    if {[info exists enable_nets($net)]} { return $enable_nets($net) }
    set found 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { set found 1 }
    }
    if {!$found && $depth > 0} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { set found [from_port [$input getNet] $port [expr {$depth - 1}]] }
      }
    }
    set enable_nets($net) $found
    return $found
  }
  set scan 0
  set plain {}
  set async {}
  set enable_open {}
  set gates 0
  set gates_shut {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} continue
    if {[string match ICG* $cell]} {
      incr gates
      set test [$inst findITerm SE]
      set net [expr {$test eq "NULL" ? "NULL" : [$test getNet]}]
      if {$net eq "NULL" || ![from_port $net scan_en 12]} { lappend gates_shut [$inst getName] }
    } elseif {[string match SDF* $cell]} {
      incr scan
      set net [[$inst findITerm SE] getNet]
      if {$net eq "NULL" || ![from_port $net scan_en 12]} { lappend enable_open [$inst getName] }
    } elseif {[$master isSequential] && ![string match ICG* $cell]} {
      if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
        lappend async [$inst getName]
      } else {
        lappend plain "[$inst getName] ($cell)"
      }
    }
  }
  result [expr {$scan > 0 && [llength $plain] == 0}] scan.swapped \
    "$scan scan flops, [llength $plain] registers without scan [lrange $plain 0 4], [llength $async] with asynchronous reset kept"
  result [expr {[llength $enable_open] == 0}] scan.enable "[llength $enable_open] scan flops whose SE does not come from scan_en [lrange $enable_open 0 4]"
  result [expr {[llength $gates_shut] == 0}] scan.clock_gates \
    "$gates clock gates, [llength $gates_shut] whose SE does not come from scan_en [lrange $gates_shut 0 4]"
  not_judged scan.chains "the scan shift simulation runs the chains"
} message]} { abort $message }

finish
