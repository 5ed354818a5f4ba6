# comber_ppe pins, sourced by the floorplan stage
# M4 and M5 tracks start 0.012 um from the die origin, 0.048 um apart.

set track_offset 0.012
set track_pitch 0.048

# Ports of the named buses and signals, each bus in bit order; name[low:high] takes part of a bus
proc ports_in_order {names} {
  set block [ord::get_db_block]
  set found {}
  foreach name $names {
    set low 0
    set high -1
    regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> name low high
    set bits {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list 0 $port]
      } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $port -> bit] && ($high < 0 || ($bit >= $low && $bit <= $high))} {
        lappend bits [list $bit $port]
      }
    }
    if {![llength $bits]} { error "no port $name" }
    foreach bit [lsort -integer -index 0 $bits] { lappend found [lindex $bit 1] }
  }
  return $found
}

# Spreads the ports evenly over the tracks between low and high along one
# wall. A wall that faces west or east takes M4 pins at x = edge, one that
# faces north or south M5 pins at y = edge; the pin reaches pin_depth um
# into the free side, which is given by the sign of inward.
proc place_on_wall {ports layer edge inward low high} {
  global track_offset track_pitch pin_depth
  set first [expr {int(ceil(($low - $track_offset) / $track_pitch))}]
  set last [expr {int(floor(($high - $track_offset) / $track_pitch))}]
  set tracks {}
  for {set track $first} {$track <= $last} {incr track} {
    set along [expr {$track_offset + $track * $track_pitch}]
    if {$layer eq "M5" && [beside_m5_strap $along]} continue
    lappend tracks $along
  }
  set count [llength $ports]
  set step [expr {[llength $tracks] / ($count + 1)}]
  if {$step < 2} { error "$count pins do not fit on $layer between $low and $high um, two tracks apart" }
  set index [expr {([llength $tracks] - ($count - 1) * $step) / 2}]
  set middle [expr {$edge + $inward * $pin_depth / 2}]
  foreach port $ports {
    set along [lindex $tracks $index]
    if {$layer eq "M4"} {
      place_pin -pin_name $port -layer M4 -location [list $middle $along] -pin_size [list $pin_depth 0.024]
    } else {
      place_pin -pin_name $port -layer M5 -location [list $along $middle] -pin_size [list 0.024 $pin_depth]
    }
    incr index $step
  }
}

# The spine's M5 straps come in VDD and VSS pairs and end 0.3 um inside the die edge and the
# notch's north wall. A pin on a track under a pair, or within 0.12 um of it, cannot be
# reached without breaking M5 spacing, which the detailed router left unresolved.
proc beside_m5_strap {x} {
  global m5_width m5_spacing m5_pitch m5_offset
  set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
  set from_vdd [expr {fmod($x - $core_x0 - $m5_offset, $m5_pitch)}]
  if {$from_vdd < 0} { set from_vdd [expr {$from_vdd + $m5_pitch}] }
  set reach [expr {$m5_width / 2 + 0.12}]
  set pair [expr {$m5_width + $m5_spacing}]
  return [expr {$from_vdd <= $pair + $reach || $from_vdd >= $m5_pitch - $reach}]
}

# host port on the notch walls, facing into the spine
set wall_margin 1.0
place_on_wall [ports_in_order $notch_west_pins] M4 $notch_x0 -1 $wall_margin [expr {$notch_depth - $wall_margin}]
place_on_wall [ports_in_order $notch_east_pins] M4 $notch_x1 1 $wall_margin [expr {$notch_depth - $wall_margin}]
place_on_wall [ports_in_order $notch_north_pins] M5 $notch_depth 1 \
  [expr {$notch_x0 + $wall_margin}] [expr {$notch_x1 - $wall_margin}]

# APB, throttle and scan on the south edge beside the notch
place_on_wall [ports_in_order $south_west_pins] M5 0 1 [expr {$spine_x0 + $wall_margin}] [expr {$notch_x0 - $wall_margin}]
place_on_wall [ports_in_order $south_east_pins] M5 0 1 [expr {$notch_x1 + $wall_margin}] [expr {$spine_x1 - $wall_margin}]

# Channel ports face their slice's own pin: same layer and track, at the die
# edge, so each one is a straight run through its buffer in the edge strip.
set channel_pins 0
foreach {name corner orientation} $slice_places {
  set slice [$block findInst $name]
  set number [string index $name end]
  set west [expr {[string index $corner 1] eq "W"}]
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp "^ch${number}_(.*)$" $port -> rest]} continue
    set iterm [$slice findITerm ch_$rest]
    if {$iterm eq "NULL"} { error "$name has no pin ch_$rest for port $port" }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    set box [$iterm getBBox]
    set along [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set middle [expr {$west ? $pin_depth / 2 : $die_width - $pin_depth / 2}]
    place_pin -pin_name $port -layer $layer -location [list $middle $along] -pin_size [list $pin_depth 0.024]
    incr channel_pins
  }
}

# every port placed
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend loose [$bterm getName] }
}
if {[llength $loose]} { error "[llength $loose] ports have no place, first: [lrange $loose 0 9]" }
puts "pins: [llength [$block getBTerms]] ports placed, $channel_pins of them facing their slice"
