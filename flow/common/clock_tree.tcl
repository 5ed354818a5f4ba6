# Clock tree steps shared by both levels

# Macro clock pins leave the net before the tree is built; returns {iterm net} pairs.
proc detach_macro_clocks {masters pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "clock tree: [$inst getName]/$pin is not connected" }
    $iterm disconnect
    lappend detached [list $iterm $net]
  }
  return $detached
}

# nets of the tree below a root net, through its buffers but not through clock gates
proc tree_nets {root} {
  set nets [list $root]
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && $out ni $nets} {
        lappend nets $out
        lappend todo $out
      }
    }
  }
  return $nets
}

# latest arrival of a clock edge at a pin, in ps, over the corners
proc clock_arrival_ps {pin_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} { error "clock tree: no clock arrives at $pin_name" }
  return [expr {[$path arrival] * 1e12}]
}

# mean arrival at the registers' clock pins, in ps, at the slowest corner; skip names macro cells
proc mean_register_arrival_ps {{skip {}}} {
  set sum 0.0
  set count 0
  dict for {clock pins} [::clock_arrival::latencies $skip] {
    dict for {pin corners} $pins {
      set sum [expr {$sum + [tcl::mathfunc::max {*}[dict values $corners]]}]
      incr count
    }
  }
  if {$count == 0} { error "clock tree: no register has a propagated clock" }
  return [expr {1e12 * $sum / $count}]
}

# A buffer of its own for a clock load, fed from a tree net and placed two fifths of the way from
# the net's driver to the load: it takes most of the run and the load's pin off the net's other
# loads, and the run is cut in two. Returns the buffer's name.
proc own_clock_driver {net iterm cell prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "clock tree: no cell $cell" }
  set inst [odb::dbInst_create $block $master ${prefix}_$index]
  set driver ""
  foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
  if {$driver eq ""} { error "clock tree: [$net getName] has no driver" }
  lassign [$driver getAvgXY] ok dx dy
  lassign [$iterm getAvgXY] ok px py
  $inst setLocation [expr {$dx + int(0.4 * ($px - $dx))}] [expr {$dy + int(0.4 * ($py - $dy))}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${prefix}_${index}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $output
  return ${prefix}_$index
}

# Each detached macro pin goes to the tree net nearest to it among those whose driver sees the
# clock about lead ps before the registers' mean arrival. With a buffer cell given, the pin gets a
# driver of its own (own_clock_driver), so that the long run to the macro and its pin load stay off
# the tree net's other loads; the choice then allows for buffer_ps of the buffer's delay.
proc hang_macro_clocks {detached lead {buffer ""} {buffer_ps 0}} {
  estimate_parasitics -placement
  set target [expr {[mean_register_arrival_ps] - $lead}]
  set candidates {}
  foreach pair $detached {
    lassign $pair iterm root
    if {![dict exists $candidates [$root getName]]} {
      set list {}
      foreach net [tree_nets $root] {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} continue
        set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        lassign [$driver getAvgXY] ok x y
        lappend list [list $net [clock_arrival_ps $name] $x $y]
      }
      dict set candidates [$root getName] $list
    }
    lassign [$iterm getAvgXY] ok px py
    set best ""
    foreach candidate [dict get $candidates [$root getName]] {
      lassign $candidate net arrival x y
      set distance [ord::dbu_to_microns [expr {abs($x - $px) + abs($y - $py)}]]
      set score [expr {abs($arrival + $buffer_ps - $target) + 0.5 * $distance}]
      if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $net $arrival $distance] }
    }
    lassign $best score net arrival distance
    set through ""
    if {$buffer eq ""} {
      $iterm connect $net
    } else {
      set through " through [own_clock_driver $net $iterm $buffer macro_clock_buffer]"
    }
    puts [format "clock tree: %s/%s on %s%s, driver arrival %.0f ps (target %.0f), %.0f um away" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $through $arrival $target $distance]
  }
}

# Cells of the tree that drive no register (root, trunk, level and delay buffers, the leaves of
# the clock gates' tree, and the clock gates) take the flavour given (L, R or SL); returns the
# count. The leaves that drive registers are most of the tree's cells and stay as built.
proc swap_upper_tree_vt {flavour} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set gate [string match ICG* $master]
    if {!$gate && ![regexp {^(clkbuf_|delaybuf_)} [$inst getName]]} continue
    set output [$inst findITerm [expr {$gate ? "GCLK" : "Y"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set leaf 0
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} { set leaf 1 }
    }
    if {$leaf} continue
    if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavour" swapped]} {
      error "clock tree: [$inst getName] is a $master, not a kit cell with a flavour"
    }
    if {$swapped eq $master} continue
    set new [[ord::get_db] findMaster $swapped]
    if {$new eq "NULL"} { error "clock tree: no cell $swapped for [$inst getName]" }
    $inst swapMaster $new
    incr count
  }
  return $count
}

# A buffer at the clock port takes over the port net's loads, so the long run to the tree's root
# is driven by a cell rather than by the port's slew.
proc buffer_clock_port {port cell name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "clock tree: no cell $cell" }
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {max([$box xMin], [[$block getCoreArea] xMin])}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] { $iterm connect $output }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  puts [format "clock tree: %s (%s) at the %s port drives the tree's root" $name $cell $port]
}

# registers' clock pins below a net, through the tree's buffers and clock gates
proc tree_registers {net} {
  set pins {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend todo [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(clkbuf_|delaybuf_)} [$inst getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend todo $out }
      }
    }
  }
  return $pins
}

# The builder's latency balancing pads branches by its own delay model, and on the timed tree
# some padded branches come out the latest of all. A delay buffer is taken out where every
# register below it would still see the clock no earlier than the earliest register now.
# Returns the count removed.
proc remove_surplus_delay_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack -max
    set arrivals {}
    foreach pin [tree_registers [[$block findBTerm clk] getNet]] { lappend arrivals [clock_arrival_ps $pin] }
    set floor [lindex [lsort -real $arrivals] 0]
    set candidates {}
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} continue
      set pins [tree_registers [[$inst findITerm Y] getNet]]
      if {[llength $pins] == 0} continue
      set name [$inst getName]
      set delay [expr {[clock_arrival_ps $name/Y] - [clock_arrival_ps $name/A]}]
      set early [tcl::mathfunc::min {*}[lmap pin $pins {clock_arrival_ps $pin}]]
      if {$early - 1.2 * $delay >= $floor} { lappend candidates [list [expr {$early - $delay}] $inst $pins] }
    }
    if {[llength $candidates] == 0} break
    # the latest branch first, and none below a buffer already taken out this round
    set taken {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate score inst pins
      if {[llength [lsort -unique [concat $taken $pins]]] < [llength $taken] + [llength $pins]} continue
      lappend taken {*}$pins
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  return $removed
}

# A tree net of the builder's whose slowest pin is over the slew limit at the later corner is
# halved: the far half of its loads moves to a copy of its driver at their centre, fed from the
# driver's own input, so the level count stays. Returns the count split.
#
# With a reach in um, a leaf net (one that clocks registers) is split too where a load lies farther
# than that from its driver: on
# the routed slice of run r33 such leaf nets, within the slew limit on the placement estimate,
# gave the slowest register clock pins (54.3 ps at TT, 30 to 35 um from their driver).
proc split_slow_tree_nets {limit rounds {reach 0}} {
  set block [ord::get_db_block]
  set split 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack -max
    set nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {$driver eq "" || [llength $loads] < 2} continue
      set inst [$driver getInst]
      if {![regexp {^(clkbuf_|clock_split_)} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set worst 0.0
      foreach iterm $loads {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
      }
      set far 0.0
      set leaf 0
      foreach iterm $loads { if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { set leaf 1 } }
      if {$reach > 0 && $leaf} {
        lassign [$driver getAvgXY] ok dx dy
        foreach iterm $loads {
          lassign [$iterm getAvgXY] ok x y
          set far [expr {max($far, [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]])}]
        }
      }
      if {$worst > $limit || ($reach > 0 && $far > $reach)} { lappend nets [list $net $driver $loads $worst $far] }
    }
    if {[llength $nets] == 0} break
    foreach item $nets {
      lassign $item net driver loads worst reached
      set inst [$driver getInst]
      set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
      set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
      set half [expr {[llength $sorted] / 2}]
      set at [lindex [$driver getAvgXY] $axis]
      if {abs([lindex $sorted 0 0] - $at) > abs([lindex $sorted end 0] - $at)} {
        set far [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 1}]
      } else {
        set far [lmap item [lrange $sorted $half end] {lindex $item 1}]
      }
      set sx 0
      set sy 0
      foreach iterm $far {
        lassign [$iterm getAvgXY] ok x y
        incr sx $x
        incr sy $y
      }
      set copy [odb::dbInst_create $block [$inst getMaster] clock_split_$split]
      $copy setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
      $copy setPlacementStatus PLACED
      set output [odb::dbNet_create $block clock_split_${split}_net]
      $output setSigType CLOCK
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      [$copy findITerm Y] connect $output
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
      }
      puts [format "clock tree: %s had %d loads, the slowest at %.1f ps, the farthest %.0f um away; clock_split_%d takes %d" \
        [$net getName] [llength $loads] $worst $reached $split [llength $far]]
      incr split
    }
  }
  return $split
}

# registers' clock pins below a net, through every buffer and clock gate of the tree
proc gated_registers {net} {
  set pins {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend todo [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend todo $out }
      }
    }
  }
  return $pins
}

# The builder balances the clock gates' branches against each other coarsely: a gate that clocks
# several hundred registers gets one or two buffer levels more below it than its neighbours. On
# the routed slice of run r33 the 537 registers of one gate came 40 to 55 ps after the registers'
# mean, beyond the Clocking section's window; in run r34, with that gate's root buffer taken out
# and the gate upsized to ICGx4, they still came 37 ps after it (the larger gate was as slow as
# the two cells it replaced). A gate whose registers come more than threshold ps after the mean
# now moves up its own branch: its clock pin goes onto the net of the upstream tree buffer whose
# output sees the clock about as much earlier as the gate's registers are late. The long run that
# this may add to that net is left to split_slow_tree_nets, which runs after. (Behind a buffer of
# its own the move gained under 10 ps on the placement estimate.) Returns the count of gates moved.
proc hoist_late_clock_gates {threshold} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack -max
  set all [gated_registers [[$block findBTerm clk] getNet]]
  if {[llength $all] == 0} { error "clock tree: no register found below the clk port" }
  set sum 0.0
  foreach pin $all { set sum [expr {$sum + [clock_arrival_ps $pin]}] }
  set mean [expr {$sum / [llength $all]}]
  set moves {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clk [$inst findITerm CLK]
    if {[$clk getNet] eq "NULL"} continue
    set pins [gated_registers [[$inst findITerm GCLK] getNet]]
    if {[llength $pins] == 0} continue
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [clock_arrival_ps $pin]}] }
    set late [expr {$sum / [llength $pins] - $mean}]
    if {$late <= $threshold} continue
    set now [clock_arrival_ps "[$inst getName]/CLK"]
    set best ""
    set net [$clk getNet]
    while {1} {
      set driver ""
      foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
      if {$driver eq ""} break
      set up [$driver getInst]
      if {![string match BUF* [[$up getMaster] getName]]} break
      set input [[$up findITerm A] getNet]
      if {$input eq "NULL"} break
      set source ""
      foreach other [$input getITerms] { if {[$other isOutputSignal]} { set source $other } }
      if {$source eq ""} break
      set gain [expr {$now - [clock_arrival_ps "[[$source getInst] getName]/[[$source getMTerm] getName]"]}]
      set miss [expr {abs($gain - $late)}]
      if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $input $gain] }
      set net $input
    }
    if {$best eq ""} continue
    lassign $best miss input gain
    lappend moves [list $inst $clk $input $late $gain [llength $pins]]
  }
  foreach move $moves {
    lassign $move inst clk input late gain count
    set from [[$clk getNet] getName]
    $clk disconnect
    $clk connect $input
    puts [format "clock tree: clock gate %s (%d registers, %.1f ps after the mean of %.1f ps) moves from %s to %s, whose driver is %.1f ps earlier" \
      [$inst getName] $count $late $mean $from [$input getName] $gain]
  }
  return [llength $moves]
}
