# Clock balance of the top against the slices' own trees

# A figure of a hardened block's clock view (flow/ppe_slice/clock_view.tcl), in ps: for example
# mean_register_arrival_ps, the mean arrival of its clock at its registers from its clock pin, as
# the block's constraints count it. The top balances on it, since the block's port budgets count
# from that mean.
proc clock_view_figure {file key} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found [regexp -all -inline -line "^$key (\\S+)\$" $text]
  if {[llength $found] != 2 || ![string is double -strict [lindex $found 1]]} {
    error "clock tree: $file gives no single figure $key"
  }
  return [lindex $found 1]
}

# the net that the clock port drives, behind its input buffer if it has one
proc clock_root_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match input* [$inst getName]]} { return [[$inst findITerm Y] getNet] }
  }
  return $net
}

# whether any of the named instances' clock pins lies below an input pin, through buffers
proc leads_to {iterm targets} {
  set inst [$iterm getInst]
  if {[$inst getName] in $targets} { return 1 }
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} { return 0 }
  foreach load [$out getITerms] {
    if {[$load isInputSignal] && [leads_to $load $targets]} { return 1 }
  }
  return 0
}

# count buffers in series on the root net, ahead of the loads that lead to the targets (or of
# all other loads, with others set)
proc insert_clock_delay {root targets others count buffer prefix} {
  set pins {}
  set first ""
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[leads_to $iterm $targets] != $others} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$first eq ""} { set first $iterm }
    }
  }
  if {![llength $pins]} { error "clock tree: no load to delay on [$root getName]" }
  lassign [[$first getInst] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  # insert_buffer appends a number to the name, so each new buffer is found as the driver of the
  # net that now feeds the first load
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $buffer -net [$root getName] -load_pins [get_pins $pins] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net -location $location
    set driver ""
    foreach iterm [[$first getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $buffer} { error "clock tree: inserted buffer not found" }
    set first [$driver findITerm A]
    set pins [list "[$driver getName]/A"]
  }
  puts "clock tree: $count $buffer in series on [$root getName] ahead of [expr {$others ? "all but" : "the loads toward"}] [join $targets {, }]"
}

# A new clock buffer at location (um), its input on a net and its output on a new net with the
# given pins; returns the new net.
proc clock_buffer {input iterms cell name location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "clock tree: no cell $cell" }
  set buffer [odb::dbInst_create $block $master $name]
  lassign $location x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms { $iterm connect $net }
  puts [format "clock tree: %s (%s) at %.3f, %.3f drives %d pins" $name $cell $x $y [llength $iterms]]
  return $net
}

proc mean_pin_y {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sum [expr {$sum + [ord::dbu_to_microns $y]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# The sensor's clock gate: found from the sensor's clock pin through buffers.
proc sensor_gate_clock {sensor} {
  set net [[[[ord::get_db_block] findInst $sensor] findITerm clk] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} { return [$driver findITerm CLK] }
    if {![string match BUF* $cell]} break
    set net [[$driver findITerm A] getNet]
  }
  error "clock tree: no clock gate ahead of $sensor/clk"
}

# A detached clock pin goes to the tree net nearest to it among those whose driver sees the
# clock about lead ps before the spine registers' mean arrival.
proc hang_gate_clock {iterm root lead skip} {
  hang_gate_at $iterm $root [expr {[mean_register_arrival_ps $skip] - $lead}]
}

# A detached clock pin goes to the tree net nearest to it among those whose driver sees the
# clock about target ps after the clock's source; the slices' own clock nets are left alone.
# Manhattan distance between two points (database units), round the notch's top where they lie
# on its two sides below it
proc notch_distance {x y px py} {
  global notch_x0 notch_x1 notch_depth
  set x0 [ord::microns_to_dbu $notch_x0]
  set x1 [ord::microns_to_dbu $notch_x1]
  set top [ord::microns_to_dbu $notch_depth]
  set across [expr {($x < $x0 && $px > $x1) || ($x > $x1 && $px < $x0)}]
  if {$across && $y < $top && $py < $top} {
    return [expr {abs($x - $px) + ($top - $y) + ($top - $py)}]
  }
  return [expr {abs($x - $px) + abs($y - $py)}]
}

proc hang_gate_at {iterm root target {ps_per_um 0.5}} {
  lassign [$iterm getAvgXY] ok px py
  set best ""
  foreach net [tree_nets $root] {
    if {[string match slice_clock_* [$net getName]]} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} continue
    set arrival [clock_arrival_ps "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    lassign [$driver getAvgXY] ok x y
    set distance [ord::dbu_to_microns [notch_distance $x $y $px $py]]
    set score [expr {abs($arrival - $target) + $ps_per_um * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $net $arrival $distance] }
  }
  lassign $best score net arrival distance
  $iterm connect $net
  puts [format "clock tree: %s/%s on %s, driver arrival %.0f ps (target %.0f), %.0f um away" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $arrival $target $distance]
}

# Both figures as the constraints count them: the mean of early and late arrival at a corner.
proc spine_mean_ps {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means $corner]} { error "clock tree: no mean arrival of clk at $corner" }
  return [expr {[dict get $means $corner] * 1e12}]
}

proc pin_mean_ps {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found clk $corner]} { error "clock tree: no arrival of clk at $pin_name at $corner" }
  return [expr {[dict get $found clk $corner] * 1e12}]
}

# Clock nets whose driver is a buffer and whose loads lie on both sides of the notch, below its
# top (with a band above it): the loads on the far side from the driver, or the fewer of the two
# where the driver is above the notch, move to a new buffer of the driver's cell that the
# driver's own input net feeds, placed at their mean. In run r19 one leaf of the host port's
# request-pin clock reached registers 28 um apart across the notch by way of its top, and gave
# one of them 255 ps of clock slew at TT and a clock 90 ps later than its neighbours'.
proc split_notch_crossings {band} {
  global notch_x0 notch_x1 notch_depth
  set block [ord::get_db_block]
  set x0 [ord::microns_to_dbu $notch_x0]
  set x1 [ord::microns_to_dbu $notch_x1]
  set top [ord::microns_to_dbu [expr {$notch_depth + $band}]]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set west {}
    set east {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      if {$y >= $top} continue
      if {$x < $x0} { lappend west $iterm } elseif {$x > $x1} { lappend east $iterm }
    }
    if {$driver eq "" || ![llength $west] || ![llength $east]} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "clock tree: [$net getName] crosses the notch from [$inst getName], which is no buffer"
    }
    lassign [$driver getAvgXY] ok dx dy
    if {$dy < $top && $dx < $x0} {
      set far $east
    } elseif {$dy < $top && $dx > $x1} {
      set far $west
    } else {
      set far [expr {[llength $west] <= [llength $east] ? $west : $east}]
    }
    set sx 0.0
    set sy 0.0
    foreach iterm $far {
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $far]
    set location [list [ord::dbu_to_microns [expr {round($sx / $count)}]] [ord::dbu_to_microns [expr {round($sy / $count)}]]]
    foreach iterm $far { $iterm disconnect }
    clock_buffer [[$inst findITerm A] getNet] $far [[$inst getMaster] getName] notch_split_$split $location
    incr split
  }
  puts "clock tree: $split clock nets split at the notch"
  return $split
}

# the registers' clock pins that a clock gate's output reaches through buffers
proc gated_clock_pins {gate} {
  set pins {}
  set todo [list [[$gate findITerm GCLK] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend todo [[$inst findITerm Y] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# whether a net reaches a port directly or through one buffer
proc net_at_port {net} {
  if {$net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set other [expr {[$iterm isOutputSignal] ? [$inst findITerm A] : [$inst findITerm Y]}]
    set far [$other getNet]
    if {$far ne "NULL" && [llength [$far getBTerms]]} { return 1 }
  }
  return 0
}

# clock gates with a register behind them whose data input or output is at a port
proc port_register_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach clock_pin [gated_clock_pins $inst] {
      set register [$clock_pin getInst]
      set at_port 0
      foreach name {D QN Q} {
        set iterm [$register findITerm $name]
        if {$iterm ne "NULL" && [net_at_port [$iterm getNet]]} { set at_port 1 }
      }
      if {$at_port} {
        lappend gates $inst
        break
      }
    }
  }
  return $gates
}

# Port registers behind a clock gate see the clock a gate delay and a subtree later than the
# spine's other registers, since the tree builder hangs the gate on a leaf. The signoff port
# check wants each port register within 5% of the period of the mean (run r19: the host port's
# request-pin registers 131 ps late on average). Each such gate on the root's tree whose
# registers' mean arrival lies more than tolerance ps from the mean arrival of clk's registers
# (as the constraints count it, at SS) moves up the tree by the difference and by bias ps more,
# since the routed subtree below such a gate came out later than the tree stage's estimate (run
# r20's first tree: the request-pin registers 31 ps after the mean once routed, where the gate
# had been moved by the full estimated difference). Up to release run r26 the registers' mean
# was taken from their late arrival alone, about 27 ps after the mean of early and late at SS
# that the spine's mean and the sign-off port check count: r26 moved the write-data pin gate by
# 51 ps, and its 261 registers came out 53 ps before the spine's mean once routed, over the 5%
# window (47.2 ps). Both now count alike. A farther tree net costs ps_per_um in the
# choice, with the way round the notch counted: with the sensor gate's 0.5 ps/um, the
# request-pin gate stayed on its own leaf.
proc align_port_gates {root tolerance bias ps_per_um} {
  set moved 0
  set tree [tree_nets $root]
  foreach gate [port_register_gates] {
    set clock_net [[$gate findITerm CLK] getNet]
    if {$clock_net eq "NULL" || $clock_net ni $tree} continue
    estimate_parasitics -placement
    set mean [spine_mean_ps ss]
    set pins [gated_clock_pins $gate]
    # the registers' mean counted as the spine's mean is, from early and late arrival at SS
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [pin_mean_ps "[[$pin getInst] getName]/[[$pin getMTerm] getName]" ss]}]
    }
    set group [expr {$sum / [llength $pins]}]
    set excess [expr {$group - $mean}]
    set clock_pin [$gate findITerm CLK]
    set now [clock_arrival_ps "[$gate getName]/CLK"]
    puts [format "clock tree: %s gates %d registers, %.1f ps against the mean %.1f ps, CLK at %.1f ps" \
      [$gate getName] [llength $pins] $group $mean $now]
    if {abs($excess) <= $tolerance} continue
    $clock_pin disconnect
    hang_gate_at $clock_pin $root [expr {$now - $excess - $bias}] $ps_per_um
    detailed_placement
    incr moved
  }
  puts "clock tree: $moved clock gates of port registers moved"
}

# Before the tree: the registers of each clock gate that lie beside the notch on the side where
# fewer of them are move across it, to the mirror image of their place (legalized afterwards),
# and so does the gate itself if it sits on that side. In run r20's first tree, the one register
# of the host port's request-pin gate west of the notch (in_req_data_q[54]) still saw the clock
# 106 ps after the mean, since even a buffer of its own is fed round the notch's top.
proc gather_gated_registers {band} {
  global notch_x0 notch_x1 notch_depth
  set block [ord::get_db_block]
  set x0 [ord::microns_to_dbu $notch_x0]
  set x1 [ord::microns_to_dbu $notch_x1]
  set top [ord::microns_to_dbu [expr {$notch_depth + $band}]]
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set west {}
    set east {}
    foreach pin [gated_clock_pins $gate] {
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$y >= $top} continue
      if {$x < $x0} { lappend west $inst } elseif {$x > $x1} { lappend east $inst }
    }
    if {![llength $west] || ![llength $east]} continue
    set few [expr {[llength $west] < [llength $east] ? $west : $east}]
    lassign [$gate getLocation] gx gy
    if {$gy < $top && (($gx < $x0 && $few eq $west) || ($gx > $x1 && $few eq $east))} { lappend few $gate }
    foreach inst $few {
      lassign [$inst getLocation] x y
      set mirror [expr {$x0 + $x1 - $x - [[$inst getMaster] getWidth]}]
      $inst setLocation $mirror $y
      puts [format "clock tree: %s moves across the notch from x %.3f to %.3f um (gate %s)" [$inst getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $mirror] [$gate getName]]
      incr moved
    }
  }
  puts "clock tree: $moved cells moved across the notch to their clock gate's registers"
  return $moved
}

# After the tree: a register whose clock pin lies more than reach um from its leaf buffer moves to
# the nearest leaf of the same tree (the same name after clkbuf_leaf_N_) where that one is at
# least gain um nearer, counted round the notch. Run r21's tree left five registers of the
# ungated tree 46 to 65 um from their leaves where another leaf stood 4 to 37 um away; one of
# them saw 68.7 ps of clock slew at TT (slice_cfg_valid[1] of the second pair), and another was
# the one port register over the port skew limit (host_wd_credit).
proc reattach_distant_sinks {reach gain} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> family]} { dict lappend leaves $family $inst }
  }
  set reach_dbu [ord::microns_to_dbu $reach]
  set gain_dbu [ord::microns_to_dbu $gain]
  set moved 0
  dict for {family buffers} $leaves {
    foreach buffer $buffers {
      set output [$buffer findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL"} continue
      lassign [$output getAvgXY] ok dx dy
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set sink [$iterm getInst]
        if {[string match ICG* [[$sink getMaster] getName]] || [[$sink getMaster] isBlock]} continue
        lassign [$iterm getAvgXY] ok px py
        set distance [notch_distance $dx $dy $px $py]
        if {$distance <= $reach_dbu} continue
        set best ""
        foreach other $buffers {
          if {$other eq $buffer} continue
          lassign [[$other findITerm Y] getAvgXY] ok ox oy
          set other_distance [notch_distance $ox $oy $px $py]
          if {$best eq "" || $other_distance < [lindex $best 0]} { set best [list $other_distance $other] }
        }
        if {$best eq "" || [lindex $best 0] > $distance - $gain_dbu} continue
        lassign $best other_distance other
        $iterm disconnect
        $iterm connect [[$other findITerm Y] getNet]
        puts [format "clock tree: %s moves from %s (%.1f um) to %s (%.1f um)" [$sink getName] [$buffer getName] \
          [ord::dbu_to_microns $distance] [$other getName] [ord::dbu_to_microns $other_distance]]
        incr moved
      }
    }
  }
  puts "clock tree: $moved registers moved to a nearer leaf"
  return $moved
}

# Clock trims on the routed top. The tree stage balances on placement estimates, in steps of
# one series buffer (about 24 ps at SS), and in run r28 routing then moved the spine's mean 6 ps
# later: the slices' registers ended up to 16.7 ps ahead of the spine's against the 14 ps
# budget, and one register-file word 52.7 ps after the mean against the 47.2 ps window. The
# global routes' estimate is no better a guide (it gave the slices -19 to -33 ps on r29's first
# tree), so we trim on the extraction of the routed top by swapping the Vt flavour of clock
# buffers, which keeps each cell's outline and pins and so every route: a few ps a buffer.

proc vt_flavour {master tag} {
  if {![regsub {_(L|R|SL)$} $master "_$tag" swapped]} { error "clock trim: $master has no Vt flavour" }
  return $swapped
}

proc set_flavour {inst master} {
  if {[[$inst getMaster] getName] ne $master} { replace_cell [$inst getName] $master }
}

# spine registers' arrivals at SS (ps, mean of early and late) and the slices' leads on them
proc clock_figures {slices insertion} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [expr {[dict get $means ss] * 1e12}]
  set arrivals {}
  dict for {pin corners} $pins { lappend arrivals [list [expr {[dict get $corners ss] * 1e12}] $pin] }
  set arrivals [lsort -real -index 0 $arrivals]
  set leads [lmap slice $slices { expr {[pin_mean_ps $slice/clk ss] + $insertion - $mean} }]
  return [dict create mean $mean arrivals $arrivals leads $leads \
    early [expr {$mean - [lindex $arrivals 0 0]}] late [expr {[lindex $arrivals end 0] - $mean}]]
}

proc report_clock_figures {label figures} {
  puts [format "clock trim, %s: spine mean %.1f ps, earliest %.1f ps before, latest %.1f ps after, slices %s ps" \
    $label [dict get $figures mean] [dict get $figures early] [dict get $figures late] \
    [join [lmap lead [dict get $figures leads] {format %+.1f $lead}] /]]
}

# the clock buffer or clock gate that drives an instance pin (dbITerm), and its clock input
proc driving_buffer {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    set driver [$other getInst]
    if {[string match BUF* [[$driver getMaster] getName]] || [string match ICG* [[$driver getMaster] getName]]} { return $driver }
  }
  return ""
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Window: the buffers of registers further than target ps from the mean take the fast flavour
# (late registers) or the slow one (early registers), in rounds. In each round every such
# register's buffer nearest to it that no earlier round has tried is tried, the leaf first; a
# clock gate counts as a buffer. A swap stays only where the furthest register from the mean is
# no further than before and guard, a command, returns 1 (the routed top's setup and hold). The
# rounds end when one finds nothing left to try, after eight at most. A register can cross the
# target in a late round, when a swap for another register moves a buffer that they share (in
# r37, delaying the core reset synchronizer delayed register-file words on its leaf to 47.4 ps
# after the mean), so each register starts from its own leaf.
# Balance: the series buffers and the slices' own branch take, one at a time, the flavour that
# leaves the smallest lead of any slice, twice over, under the same guard.
proc trim_clock_tree {slices insertion window_target guard} {
  set block [ord::get_db_block]
  set figures [clock_figures $slices $insertion]
  report_clock_figures "routed" $figures
  set tried {}
  for {set round 0} {$round < 8} {incr round} {
    set changes 0
    set tries 0
    set mean [dict get $figures mean]
    foreach item [dict get $figures arrivals] {
      lassign $item arrival pin
      if {abs($arrival - $mean) <= $window_target} continue
      set tag [expr {$arrival > $mean ? "SL" : "R"}]
      set inst [driving_buffer [sta::sta_to_db_pin $pin]]
      while {$inst ne "" && ![regexp {^(clk_balance_|slice_clock_)} [$inst getName]] &&
             [dict exists $tried [$inst getName]] && [dict get $tried [$inst getName]] < $round} {
        set inst [driving_buffer [clock_input $inst]]
      }
      if {$inst eq "" || [regexp {^(clk_balance_|slice_clock_)} [$inst getName]]} continue
      if {[dict exists $tried [$inst getName]]} continue
      dict set tried [$inst getName] $round
      incr tries
      set was [[$inst getMaster] getName]
      set_flavour $inst [vt_flavour $was $tag]
      if {[[$inst getMaster] getName] eq $was} continue
      set offset [expr {max([dict get $figures early], [dict get $figures late])}]
      set next [clock_figures $slices $insertion]
      if {max([dict get $next early], [dict get $next late]) > $offset + 0.05 || ![{*}$guard]} {
        set_flavour $inst $was
        continue
      }
      set figures $next
      puts "clock trim: [$inst getName] from $was to [[$inst getMaster] getName] ([get_full_name $pin] at [format %+.1f [expr {$arrival - $mean}]] ps)"
      incr changes
    }
    report_clock_figures "window round $round, $changes cells" $figures
    if {$tries == 0} break
  }

  set trims {}
  foreach inst [$block getInsts] {
    if {[regexp {^(clk_balance_\d+_\d+|slice_clock_(port|mid|lower|upper))$} [$inst getName]]} { lappend trims $inst }
  }
  if {![llength $trims]} { error "clock trim: no series or slice branch buffer" }
  set worst [tcl::mathfunc::max {*}[lmap lead [dict get $figures leads] {expr {abs($lead)}}]]
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst $trims {
      set was [[$inst getMaster] getName]
      set best [list $worst $was]
      # the buffers at the slices' pins never take the slow flavour, whose slew the pins would see
      set tags [expr {[regexp {^slice_clock_(lower|upper)$} [$inst getName]] ? {L SL} : {L R SL}}]
      foreach tag $tags {
        set master [vt_flavour $was $tag]
        if {$master eq $was} continue
        set_flavour $inst $master
        set cost [tcl::mathfunc::max {*}[lmap lead [dict get [clock_figures $slices $insertion] leads] {expr {abs($lead)}}]]
        if {$cost < [lindex $best 0] - 0.05 && [{*}$guard]} { set best [list $cost $master] }
      }
      set_flavour $inst [lindex $best 1]
      set worst [lindex $best 0]
    }
  }
  foreach inst $trims { puts "clock trim: [$inst getName] is [[$inst getMaster] getName]" }
  set figures [clock_figures $slices $insertion]
  report_clock_figures "trimmed" $figures
  return $figures
}

# Leaf nets whose slowest clock pin sees more than limit ps of slew at SS on the placement
# estimate are halved along their longer side, the half further from the leaf buffer going to a
# new buffer of the same cell at its centre, fed from the leaf's own input. In run r28 one leaf
# of the second pair's request registers drove 19 clock pins over 41 um from its north end and
# gave them up to 70.4 ps at TT once routed, against 60; the tree stage had estimated 64 ps at SS.
proc split_slow_leaves {limit} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match slice_clock_* [$net getName]]} continue
    set driver ""
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} { set leaf 0; break }
      lappend loads $iterm
    }
    if {!$leaf || $driver eq "" || [llength $loads] < 4} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set worst 0.0
    foreach iterm $loads {
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max_rise]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $limit} continue

    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 1}]
    set second [lmap item [lrange $sorted $half end] {lindex $item 1}]
    set at [lindex [$driver getAvgXY] $axis]
    set far [expr {abs([lindex $sorted 0 0] - $at) > abs([lindex $sorted end 0] - $at) ? $first : $second}]
    set sx 0.0
    set sy 0.0
    foreach iterm $far {
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $far]
    set location [list [ord::dbu_to_microns [expr {round($sx / $count)}]] [ord::dbu_to_microns [expr {round($sy / $count)}]]]
    puts [format "clock tree: %s drives %d clock pins, the slowest at %.1f ps" [$net getName] [llength $loads] $worst]
    foreach iterm $far { $iterm disconnect }
    clock_buffer [[$inst findITerm A] getNet] $far [[$inst getMaster] getName] leaf_split_$split $location
    incr split
  }
  puts "clock tree: $split slow leaves split"
  return $split
}
