# Slew repair on extracted parasitics, for the ECO stages of both levels. repair_design counts
# slew on its own wire estimate and does not see every pin that the extraction shows over the
# limit, so these procedures take the violators from the extracted timing itself:
#   eco_slew_resize  each violating net's driver takes the smallest larger cell of its family
#                    and Vt that clears the net (and, where asked, keeps the nets that feed it
#                    clear), judged on the extracted wires, which a resize leaves valid; where
#                    none does, the size that comes closest; or, for a stage that keeps the
#                    routes, the same cell in a faster Vt;
#   eco_slew_split   a load that is still over the limit is split off behind a buffer halfway
#                    along the wire from its driver, outside the macros (eco_slew_split_by_net:
#                    one buffer for the violating loads of each net);
#   eco_slew_check   the saved database extracted in the same session, and its violators.

# {pin limit slew} of every max-slew violator in the report; a line of the report's table
# that does not parse stops the stage
set ::eco_slew_margin_set 0
# the round's tag in the names of the buffers that eco_slew_split_by_net inserts, so that a
# second round's names are new
set ::eco_slew_round 1
proc slew_violators {} {
  sta::with_output_to_variable report { report_check_types -max_slew -violators -digits 2 }
  set violators {}
  set in_table 0
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line]} continue
    if {[string match "---*" $line]} { set in_table 1; continue }
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      # A stage that tightens the design's limit for a margin leaves the ports out: they have no
      # library limit, and the design-level one would judge them too.
      if {$::eco_slew_margin_set && [string first / $pin] < 0} continue
      lappend violators [list $pin $limit $slew]
      continue
    }
    error "eco_slew: unparsed line in the slew report: $line"
  }
  return $violators
}

# the odb object (dbITerm or dbBTerm) of a pin name as the timer prints it
proc odb_pin {name} {
  set block [ord::get_db_block]
  regsub -all {\\} $name {} plain
  set split [string last / $plain]
  if {$split < 0} {
    set bterm [$block findBTerm $plain]
    if {$bterm eq "NULL"} { error "eco_slew: no port $plain" }
    return $bterm
  }
  set inst_name [string range $plain 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  # Generated instances (an SRAM in a generate loop) keep their brackets escaped in the database.
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { error "eco_slew: no instance for $plain" }
  set iterm [$inst findITerm [string range $plain [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} { error "eco_slew: no pin $plain" }
  return $iterm
}

proc pin_net {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} { error "eco_slew: [pin_label $pin] is on no net" }
  return $net
}

proc pin_label {pin} {
  if {[string match "*dbBTerm*" $pin]} { return [$pin getName] }
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc pin_center {pin} {
  if {[string match "*dbBTerm*" $pin]} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [$pin getAvgXY]
}

# the instance pin that drives a net, or the input port that drives it, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return NULL
}

# the cells of a driver's family and Vt that are larger than its own, smallest first
proc larger_cells {master} {
  set name [$master getName]
  if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> family size fast vt]} { return {} }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set candidates {}
  foreach cell [get_lib_cells -quiet "${family}x*${vt}"] {
    set cell_name [get_name $cell]
    if {![regexp "^${family}x\[0-9p\]+f?${vt}\$" $cell_name]} continue
    if {[dont_used $cell_name]} continue
    set other [[ord::get_db] findMaster $cell_name]
    if {$other eq "NULL"} continue
    set other_area [expr {[$other getWidth] * [$other getHeight]}]
    if {$other_area <= $area} continue
    lappend candidates [list $cell_name $other_area]
  }
  return [lmap entry [lsort -integer -index 1 $candidates] {lindex $entry 0}]
}

# the same cell in the faster Vt flavours than its own (RVT, then LVT, then SLVT), slowest first;
# the flavours have the same footprint and pins, so a swap leaves placement and routes valid
proc faster_flavours {master} {
  set name [$master getName]
  if {![regexp {^(.+_ASAP7_75t_)([A-Z]+)$} $name -> base vt]} { return {} }
  set order {R L SL}
  set at [lsearch -exact $order $vt]
  if {$at < 0} { return {} }
  set candidates {}
  foreach faster [lrange $order [expr {$at + 1}] end] {
    set cell_name $base$faster
    if {[dont_used $cell_name] || [[ord::get_db] findMaster $cell_name] eq "NULL"} continue
    lappend candidates $cell_name
  }
  return $candidates
}

proc dont_used {cell_name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $cell_name]} { return 1 }
  }
  return 0
}

# worst slew over the limit (ps) among the named pins, 0 when none is over; names compare
# without the escapes that some carry
proc worst_excess {names} {
  set plain [lmap name $names {string map {\\ {}} $name}]
  set worst 0
  foreach violator [slew_violators] {
    lassign $violator pin limit slew
    if {[string map {\\ {}} $pin] in $plain} { set worst [expr {max($worst, $slew - $limit)}] }
  }
  return $worst
}

# the loads of the nets that drive an instance's inputs, as the timer names them: a larger cell
# has a larger input, and those nets' slews count in its choice (in run r21, sizing alone was
# judged on the driven net)
proc fanin_loads {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend names "[[$load getInst] getName]/[[$load getMTerm] getName]" }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend names [$bterm getName] }
    }
  }
  return $names
}

# 1 when the point (database units) lies within halo of a macro
proc in_macro {x y halo} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} { return 1 }
  }
  return 0
}


# Sizes the drivers of the nets that the extracted timing shows over their slew limits, among the
# cells that candidates (a procedure of the driver's master) lists: larger_cells, or
# faster_flavours for a swap that keeps the routes; with feeding 1, a size is judged on the
# loads of the nets that feed the driver too. Returns the number of drivers changed. The caller
# has the extracted parasitics loaded.
proc eco_slew_resize {{candidates larger_cells} {feeding 0}} {
  set violators [slew_violators]
  puts "eco_slew: [llength $violators] pins over their slew limit on the extracted parasitics"
  foreach violator $violators { puts "  [join $violator { }]" }
  set by_driver {}
  set port_driven {}
  foreach violator $violators {
    set name [lindex $violator 0]
    set driver [net_driver [pin_net [odb_pin $name]]]
    if {$driver eq "NULL"} { error "eco_slew: $name is on a net without a driver" }
    if {[string match "*dbBTerm*" $driver]} { lappend port_driven $name; continue }
    dict lappend by_driver [[$driver getInst] getName] $name
  }
  if {[llength $port_driven] > 0} { puts "eco_slew: driven by a port, so only a buffer can help: $port_driven" }
  set block [ord::get_db_block]
  set resized 0
  dict for {inst_name names} $by_driver {
    set inst [$block findInst $inst_name]
    set original [[$inst getMaster] getName]
    # the driven net's pins, and with feeding the loads of the nets that feed the driver
    set judged $names
    if {$feeding} { lappend judged {*}[fanin_loads $inst] }
    set best $original
    set best_excess [worst_excess $judged]
    foreach cell [$candidates [$inst getMaster]] {
      replace_cell $inst_name $cell
      set excess [worst_excess $judged]
      if {$excess < $best_excess} { set best $cell; set best_excess $excess }
      if {$excess == 0} break
    }
    replace_cell $inst_name $best
    if {$best ne $original} { incr resized }
    puts [format "eco_slew: %s %s -> %s, %.1f ps over afterwards%s" $inst_name $original $best $best_excess \
      [expr {$feeding ? " on its net and its inputs' nets" : ""}]]
  }
  return $resized
}

# Splits each wire whose load is still over its limit with a buffer (size without its Vt, such
# as BUFx4f; the Vt is the driver's, RVT behind a port) halfway from the driver, or as near
# halfway as lies halo um clear of every macro, on the straight line or else on either L-shaped
# path; returns the number of buffers inserted.
proc eco_slew_split {buffer_size halo_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round($halo_um * $dbu)}]
  set inserted 0
  foreach violator [slew_violators] {
    set name [lindex $violator 0]
    set pin [odb_pin $name]
    set net [pin_net $pin]
    set driver [net_driver $net]
    if {$pin eq $driver} {
      puts "eco_slew: $name drives its net; no buffer splits its wire"
      continue
    }
    if {[string match "*dbBTerm*" $driver]} {
      lassign [pin_center $driver] dx dy
      set vt _ASAP7_75t_R
    } else {
      lassign [$driver getAvgXY] ok dx dy
      set vt [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} [[[$driver getInst] getMaster] getName]] 0]
      if {$vt eq ""} { set vt _ASAP7_75t_R }
    }
    if {[string match "*dbBTerm*" $pin]} { lassign [pin_center $pin] lx ly } else { lassign [$pin getAvgXY] ok lx ly }
    set place {}
    # A macro's pin (an SRAM's clock in r26) gets its buffer beside it, 1 um outside the halo:
    # halfway along, the rest of the wire round the macro to its pin still broke the limit.
    if {![string match "*dbBTerm*" $pin] && [[[$pin getInst] getMaster] isBlock]} {
      set box [[$pin getInst] getBBox]
      set clear [expr {$halo + round(1.0 * $dbu)}]
      set x [expr {abs($lx - [$box xMin]) <= abs($lx - [$box xMax]) ? [$box xMin] - $clear : [$box xMax] + $clear}]
      set y [expr {min(max($ly, [$box yMin]), [$box yMax])}]
      if {![in_macro $x $y $halo]} { set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] }
    }
    foreach fraction {0.5 0.4 0.6 0.3 0.7 0.2 0.8} {
      if {$place ne {}} break
      set x [expr {round($dx + $fraction * ($lx - $dx))}]
      set y [expr {round($dy + $fraction * ($ly - $dy))}]
      if {![in_macro $x $y $halo]} { set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]; break }
    }
    set length [expr {abs($lx - $dx) + abs($ly - $dy)}]
    foreach fraction {0.5 0.4 0.6 0.3 0.7 0.2 0.8} {
      if {$place ne {}} break
      set run [expr {$fraction * $length}]
      foreach first {x y} {
        if {$first eq "x"} {
          set leg [expr {min($run, abs($lx - $dx))}]
          set x [expr {round($dx + ($lx >= $dx ? $leg : -$leg))}]
          set rest [expr {$run - $leg}]
          set y [expr {round($dy + ($ly >= $dy ? $rest : -$rest))}]
        } else {
          set leg [expr {min($run, abs($ly - $dy))}]
          set y [expr {round($dy + ($ly >= $dy ? $leg : -$leg))}]
          set rest [expr {$run - $leg}]
          set x [expr {round($dx + ($lx >= $dx ? $rest : -$rest))}]
        }
        if {![in_macro $x $y $halo]} { set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]; break }
      }
    }
    if {$place eq {}} {
      puts "eco_slew: no place clear of the macros along the wire to $name"
      continue
    }
    set sta_pin [expr {[string match "*dbBTerm*" $pin] ? [get_ports [$pin getName]] : [get_pins $name]}]
    set buffer_name eco_slew_buf_$inserted
    insert_buffer -net [get_nets -of_objects $sta_pin] -load_pins $sta_pin -buffer_cell ${buffer_size}$vt \
      -location $place -buffer_name $buffer_name -net_name eco_slew_net_$inserted
    puts [format "eco_slew: %s behind %s at (%.3f, %.3f)" $name $buffer_name {*}$place]
    incr inserted
  }
  return $inserted
}

# As eco_slew_split, but the violating loads of one net move together behind one buffer, halfway
# from the driver to their centre, with names that carry ::eco_slew_round; returns the number
# of buffers inserted. (Run r21 left 17 loads of one net over the limit, which a buffer for each
# load would have split one at a time.)
proc eco_slew_split_by_net {buffer_size halo_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round($halo_um * $dbu)}]
  set inserted 0
  set by_net {}
  foreach violator [slew_violators] {
    set name [lindex $violator 0]
    set pin [odb_pin $name]
    set net [pin_net $pin]
    if {$pin eq [net_driver $net]} {
      puts "eco_slew: $name drives its net; no buffer splits its wire"
      continue
    }
    # a port's net that eco_slew_buffer_ports has buffered keeps the extraction of its old wire
    # until the next extraction
    if {[info exists ::eco_slew_buffered_nets] && [$net getName] in $::eco_slew_buffered_nets} {
      puts "eco_slew: $name lies behind a port that has its buffer now"
      continue
    }
    dict lappend by_net [$net getName] [list $name $pin]
  }
  set block [ord::get_db_block]
  dict for {net_name loads} $by_net {
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    if {[string match "*dbBTerm*" $driver]} {
      lassign [pin_center $driver] dx dy
      set vt _ASAP7_75t_R
    } else {
      lassign [$driver getAvgXY] ok dx dy
      set vt [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} [[[$driver getInst] getMaster] getName]] 0]
      if {$vt eq ""} { set vt _ASAP7_75t_R }
    }
    set sx 0
    set sy 0
    set sta_pins {}
    set names {}
    foreach load $loads {
      lassign $load name pin
      if {[string match "*dbBTerm*" $pin]} { lassign [pin_center $pin] x y } else { lassign [$pin getAvgXY] ok x y }
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend sta_pins {*}[expr {[string match "*dbBTerm*" $pin] ? [get_ports [$pin getName]] : [get_pins $name]}]
      lappend names $name
    }
    set lx [expr {$sx / [llength $loads]}]
    set ly [expr {$sy / [llength $loads]}]
    set place {}
    foreach fraction {0.5 0.4 0.6 0.3 0.7 0.2 0.8} {
      set x [expr {round($dx + $fraction * ($lx - $dx))}]
      set y [expr {round($dy + $fraction * ($ly - $dy))}]
      if {![in_macro $x $y $halo]} { set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]; break }
    }
    set length [expr {abs($lx - $dx) + abs($ly - $dy)}]
    foreach fraction {0.5 0.4 0.6 0.3 0.7 0.2 0.8} {
      if {$place ne {}} break
      set run [expr {$fraction * $length}]
      foreach first {x y} {
        if {$first eq "x"} {
          set leg [expr {min($run, abs($lx - $dx))}]
          set x [expr {round($dx + ($lx >= $dx ? $leg : -$leg))}]
          set rest [expr {$run - $leg}]
          set y [expr {round($dy + ($ly >= $dy ? $rest : -$rest))}]
        } else {
          set leg [expr {min($run, abs($ly - $dy))}]
          set y [expr {round($dy + ($ly >= $dy ? $leg : -$leg))}]
          set rest [expr {$run - $leg}]
          set x [expr {round($dx + ($lx >= $dx ? $rest : -$rest))}]
        }
        if {![in_macro $x $y $halo]} { set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]; break }
      }
    }
    if {$place eq {}} {
      puts "eco_slew: no place clear of the macros along the wire to $names"
      continue
    }
    set buffer_name eco_slew_buf_${::eco_slew_round}_$inserted
    insert_buffer -net [get_nets -of_objects [lindex $sta_pins 0]] -load_pins $sta_pins -buffer_cell ${buffer_size}$vt \
      -location $place -buffer_name $buffer_name -net_name eco_slew_net_${::eco_slew_round}_$inserted
    puts [format "eco_slew: %d loads of %s behind %s at (%.3f, %.3f): %s" [llength $names] $net_name $buffer_name {*}$place $names]
    incr inserted
  }
  return $inserted
}

# Extracts the database as saved into spef, reads it (for each of the session's corners, or
# once where it defined none) and reports the violators that are left; extract_parasitics
# drops the router's patches, so nothing may be saved after this.
proc eco_slew_check {spef corners} {
  foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  if {[llength $corners] == 0} { read_spef $spef }
  foreach corner $corners { read_spef -corner $corner $spef }
  set after [slew_violators]
  puts "eco_slew: [llength $after] pins over their slew limit after the repair, on this session's extraction"
  foreach violator $after { puts "  [join $violator { }]" }
  return [llength $after]
}
