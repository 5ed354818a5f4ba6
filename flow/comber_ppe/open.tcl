# comber_ppe sessions after placement: the kit, the sensor and the slice's views at each corner

proc open_top {db corners} {
  global sensor_libs slice_views
  set list {}
  foreach corner $corners {
    set view $slice_views/ppe_slice_$corner.lib
    if {![file exists $view]} { error "no slice view $view" }
    lappend list [list $corner [list [dict get $sensor_libs $corner] $view]]
  }
  read_corner_libs $list
  read_db $db
}

proc set_top_layers {} {
  global min_routing_layer max_routing_layer min_clock_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# With SS and FF loaded together, the generated sensor_clk takes the slow corner's latency at the
# fast corner too, so the sensor's enable and trim show a hold miss of about 290 ps that a
# one-corner analysis does not. Sessions with both corners leave those pins' hold out; the
# sensor_hold stage repairs them with FF alone.
proc sensor_hold_in_ff_only {} {
  set_false_path -hold -to [get_pins {u_sensor/en u_sensor/trim[*]}]
}

# The strips of spine beside the notch carry the host port's wall pins straight up to the spine:
# their vertical layers keep less in reserve than the die's, or the router crosses the notch.
proc set_top_route_adjustments {} {
  global route_layer_adjustments strip_layer_adjustments spine_x0 spine_x1 notch_x0 notch_x1 notch_depth grid_y
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set top [expr {$notch_depth + $grid_y}]
  foreach strip [list [list $spine_x0 0 $notch_x0 $top] [list $notch_x1 0 $spine_x1 $top]] {
    foreach {layer adjustment} $strip_layer_adjustments {
      set_global_routing_region_adjustment $strip -layer $layer -adjustment $adjustment
    }
  }
}
