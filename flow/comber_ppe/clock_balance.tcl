# Clock balance of the top against the slices' own trees

# insertion delay of a hardened block's clock pin, from its Liberty view (max_clock_tree_path, rise)
proc view_insertion_ps {liberty} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
    error "clock tree: no max_clock_tree_path in $liberty"
  }
  return $value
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
  set target [expr {[mean_register_arrival_ps $skip] - $lead}]
  lassign [$iterm getAvgXY] ok px py
  set best ""
  foreach net [tree_nets $root] {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} continue
    set arrival [clock_arrival_ps "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    lassign [$driver getAvgXY] ok x y
    set distance [ord::dbu_to_microns [expr {abs($x - $px) + abs($y - $py)}]]
    set score [expr {abs($arrival - $target) + 0.5 * $distance}]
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
