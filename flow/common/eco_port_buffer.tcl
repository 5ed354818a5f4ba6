# Slew repair for nets that an input port drives, for the top's slew stage (after eco_slew.tcl).
# Such a net's driver is the outside cell that the SDC names, which no sizing changes, and a
# buffer halfway along its wire can still leave the port's own part of the wire over the limit.
# In release run r26 the port host_req_data[0], on the notch's west wall, had its one load east
# of the notch: halfway lay inside the notch, legalization moved the buffer to the east side, and
# the port's wire round the notch (207 um) gave 332 ps at the buffer's input against 320.
#   eco_slew_buffer_ports  every port whose net holds a slew violator, and every port whose loads
#                          lie across the top's notch, gets a buffer beside it, in the rows and
#                          clear of the macros, which takes all of the net's loads.

# 1 when the point (database units) lies inside a row of the core
proc in_rows {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}

# the nearest point to a port, up to 8 um away in one of the four directions, that lies in the
# rows and halo clear of every macro, in microns; empty where none does
proc port_buffer_place {bterm halo} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [pin_center $bterm] px py
  foreach distance {1.0 2.0 3.0 5.0 8.0} {
    set step [expr {round($distance * $dbu)}]
    foreach {ox oy} [list [expr {-$step}] 0 $step 0 0 [expr {-$step}] 0 $step] {
      set x [expr {$px + $ox}]
      set y [expr {$py + $oy}]
      if {[in_rows $x $y] && ![in_macro $x $y $halo]} {
        return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  return {}
}

# 1 when a port lies east of the top's notch and a load west of it, or the other way round, both
# below the notch's top, so that their route goes round the notch
proc port_loads_across_notch {bterm loads} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [pin_center $bterm] px py
  set x0 [expr {$::notch_x0 * $dbu}]
  set x1 [expr {$::notch_x1 * $dbu}]
  set top [expr {$::notch_depth * $dbu}]
  if {$py > $top} { return 0 }
  foreach load $loads {
    set iterm [odb_pin [get_full_name $load]]
    lassign [$iterm getAvgXY] ok lx ly
    if {$ly > $top} continue
    if {($px >= $x1 && $lx <= $x0) || ($px <= $x0 && $lx >= $x1)} { return 1 }
  }
  return 0
}

# Returns the number of buffers inserted. buffer_size is a size without its Vt (BUFx4f); the
# buffers are RVT, as behind a port in eco_slew_split. The names carry ::eco_slew_round. The
# ports' nets go on ::eco_slew_buffered_nets, which eco_slew_split_by_net then leaves alone.
proc eco_slew_buffer_ports {buffer_size halo_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round($halo_um * $dbu)}]
  set ports {}
  foreach violator [slew_violators] {
    set pin [odb_pin [lindex $violator 0]]
    set driver [net_driver [pin_net $pin]]
    if {$driver eq $pin || ![string match "*dbBTerm*" $driver]} continue
    dict set ports [$driver getName] 1
  }
  # A port whose route goes round the notch (about 200 um) comes near the limit, and the round's
  # full route can take it over after this repair, which the second round, with Vt swaps alone,
  # cannot mend: in r37 the scan_in[1] port's input buffer went from 298.8 to 321.9 ps at SS.
  if {[info exists ::notch_x0]} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
      if {[dict exists $ports [$bterm getName]]} continue
      set loads {}
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads {*}[get_pins [pin_label $iterm]] }
      }
      if {[llength $loads] > 0 && [port_loads_across_notch $bterm $loads]} { dict set ports [$bterm getName] 1 }
    }
  }
  set inserted 0
  foreach port [dict keys $ports] {
    set bterm [[ord::get_db_block] findBTerm $port]
    set place [port_buffer_place $bterm $halo]
    if {$place eq {}} { error "eco_slew: no place in the rows beside port $port" }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads {*}[get_pins [pin_label $iterm]] }
    }
    if {[llength $loads] == 0} { error "eco_slew: port $port drives no cell input" }
    set net [get_nets -of_objects [lindex $loads 0]]
    set buffer_name eco_port_buf_${::eco_slew_round}_$inserted
    insert_buffer -net $net -load_pins $loads -buffer_cell ${buffer_size}_ASAP7_75t_R -location $place \
      -buffer_name $buffer_name -net_name eco_port_net_${::eco_slew_round}_$inserted
    lappend ::eco_slew_buffered_nets [[$bterm getNet] getName]
    # A port on one side of the top's notch whose loads lie on the other side has its route round
    # the notch: a second buffer above the notch's middle halves it. In run r28 the scan_in[2]
    # and [3] ports east of the notch fed input buffers west of it over 199 and 203 um, 351 ps at
    # the far end behind a buffer at the port.
    if {[info exists ::notch_x0]} {
      set across [port_loads_across_notch $bterm $loads]
      if {$across} {
        set waypoint [list [expr {($::notch_x0 + $::notch_x1) / 2.0}] [expr {$::notch_depth + 1.0}]]
        insert_buffer -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
          -buffer_cell ${buffer_size}_ASAP7_75t_R -location $waypoint \
          -buffer_name ${buffer_name}_notch -net_name eco_port_net_${::eco_slew_round}_${inserted}_notch
        puts [format "eco_slew: port %s's loads lie across the notch, a second buffer at (%.3f, %.3f)" $port {*}$waypoint]
      }
    }
    puts [format "eco_slew: port %s gets %s beside it at (%.3f, %.3f), before %d loads" $port $buffer_name {*}$place [llength $loads]]
    incr inserted
  }
  return $inserted
}
