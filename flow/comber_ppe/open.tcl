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

# Flat timing of run r12 read hold at the slices' pins 14 ps (FF) to 27 ps (SS) worse than the
# slice's timing views did, so repair sessions give the slices' clock pins more hold
# uncertainty than the SDC's 8 ps.
# Uncertainty on a clock pin counts only where that pin captures, and run r16's flat timing read
# -0.8 ps at FF on a spine register fed by a slice output, where the views gave +17.3 ps. The
# clock pins of the registers that capture from the slices' outputs get the same margin.
proc slice_pin_hold_margin {} {
  global slice_pin_hold_uncertainty
  pin_hold_uncertainty [get_pins u_slice*/clk] $slice_pin_hold_uncertainty
  set outputs [get_pins -filter "direction == output" u_slice*/*]
  set ends [find_timing_paths -through $outputs -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set clock_pins {}
  foreach end $ends {
    set cell [get_cells -quiet -of_objects [$end pin]]
    if {$cell eq ""} continue
    lappend clock_pins {*}[get_pins -quiet -of_objects $cell -filter "is_clock"]
  }
  if {[llength $clock_pins] == 0} { error "no register captures from the slices' outputs" }
  pin_hold_uncertainty $clock_pins $slice_pin_hold_uncertainty
  puts "hold margin: [llength [get_pins u_slice*/clk]] slice clock pins and [llength $clock_pins] capturing clock pins"
}

# Hold uncertainty on clock pins. An uncertainty set on a pin replaces the clock's for both
# checks, so the pins get the SDC's setup uncertainty again: with the hold value alone, every
# repair session up to run r21 timed setup at the slices' pins with no uncertainty, 30 ps short
# of sign-off (r21's ECO rounds read +27.3 ps at u_slice1/ch_wdata_ready where sign-off read
# -2.2 ps). The setup value is read from the SDC's one set_clock_uncertainty -setup line.
proc pin_hold_uncertainty {pins hold} {
  global sdc
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set values [regexp -all -inline -line {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s} $text]
  if {[llength $values] != 2} { error "pin_hold_uncertainty: $sdc has [expr {[llength $values] / 2}] set_clock_uncertainty -setup lines, not one" }
  set_clock_uncertainty -setup [lindex $values 1] $pins
  set_clock_uncertainty -hold $hold $pins
}
