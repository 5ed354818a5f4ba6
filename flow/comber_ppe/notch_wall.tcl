# Routing rules at the notch's walls, set on the database before the first detailed route.
#
# The notch is an obstruction on every layer (floorplan stage). Two things made the detailed
# router end with violations against it that 40 passes did not mend (run r19's ECO rounds, and
# run r12 and r16's via beside the west wall):
# - The router takes an obstruction as a wide shape, so on M4 to M7 it wants the wide-metal
#   spacing of the layer's spacing table from the wall (72 nm on M6, not 32). At the east wall,
#   where the host port's read-data pins stand 0.24 um apart, a VIA67 landing 69 nm from the wall
#   was left as a violation. Nothing is drawn in the notch, so each routing layer's obstruction
#   gets that layer's minimum width as its design-rule width, and the router keeps the layer's
#   minimum spacing from the wall (a via landing wider than the minimum still wants the wide
#   spacing, which the next point covers).
# - On the west wall the last M3 track lies 18 nm from the wall. A wire there is legal, but the
#   M2 landing of a VIA23 on it reaches 13 nm from the wall; the router ran a net's trunk up that
#   track and left the via. Each track that runs along a wall with its wire closer than
#   notch_wall_reach to it is obstructed over the wall's length. Run r21's detailed route left a
#   VIA67 on the M7 track 80 nm from the east wall: its 54 nm M6 landing is itself wide, so it
#   wants M6's 72 nm from the wall and had 69. With the reach at twice the layer's spacing (64 nm
#   on M7) that track stayed open; 0.1 um covers the landings of every via on these layers.
set notch_wall_reach 0.1

proc notch_wall_rules {} {
  global notch_x0 notch_x1 notch_depth min_routing_layer max_routing_layer notch_wall_reach
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set x0 [ord::microns_to_dbu $notch_x0]
  set x1 [ord::microns_to_dbu $notch_x1]
  set y1 [ord::microns_to_dbu $notch_depth]
  set first [[$tech findLayer $min_routing_layer] getRoutingLevel]
  set last [[$tech findLayer $max_routing_layer] getRoutingLevel]

  set widths 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] != $x0 || [$box yMin] != 0 || [$box xMax] != $x1 || [$box yMax] != $y1} continue
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    $obstruction setEffectiveWidth [$layer getWidth]
    incr widths
  }
  if {$widths == 0} { error "notch_wall_rules: no routing-layer obstruction covers the notch" }

  set tracks 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level < $first || $level > $last} continue
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { error "notch_wall_rules: no tracks on [$layer getName]" }
    set half [expr {[$layer getWidth] / 2}]
    set reach [ord::microns_to_dbu $notch_wall_reach]
    set boxes {}
    if {[$layer getDirection] eq "VERTICAL"} {
      foreach x [$grid getGridX] {
        set west [expr {$x0 - ($x + $half)}]
        set east [expr {($x - $half) - $x1}]
        if {($west >= 0 && $west < $reach) || ($east >= 0 && $east < $reach)} {
          lappend boxes [list [expr {$x - $half}] 0 [expr {$x + $half}] $y1]
        }
      }
    } else {
      foreach y [$grid getGridY] {
        set north [expr {($y - $half) - $y1}]
        if {$north >= 0 && $north < $reach} {
          lappend boxes [list $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
        }
      }
    }
    foreach box $boxes {
      set obstruction [odb::dbObstruction_create $block $layer {*}$box]
      $obstruction setEffectiveWidth [$layer getWidth]
      puts [format "notch wall: %s track obstructed at %.3f %.3f %.3f %.3f um" [$layer getName] \
        {*}[lmap value $box {ord::dbu_to_microns $value}]]
      incr tracks
    }
  }
  puts "notch wall: design-rule width set on $widths obstructions, $tracks tracks obstructed"
}
