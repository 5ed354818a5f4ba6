# Where a clock tree's insertion delay goes, level by level, on a routed database and its SPEF at
# one corner. Every register clock pin is traced back to the clock port through the tree's cells;
# each cell on the way is put in a level by its name and master, and the level's cell delay (input
# to output) and wire delay (the net after it) are averaged over the registers. The levels' sums
# add up to the registers' mean arrival. Derates are off, and each arrival is the mean of the
# earliest and latest one, as the clock views and the tree stages count them.
#
# Environment: LEVEL (slice or top), CHECK_DB, CHECK_SPEF (or placement), CHECK_SDC, CORNER (ss, tt or ff),
# LEVEL_OUT (the report). The top also reads the slice's views (settings.tcl's slice_views), counts
# only the registers on clk, and lists the slices' clock pins stage by stage.
# The script stops on a register it can't trace or a cell it can't place in a level.
set level $::env(LEVEL)
set corner $::env(CORNER)
set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/common/session.tcl
source $root_dir/flow/common/corners.tcl
if {$level eq "slice"} {
  source $root_dir/flow/ppe_slice/settings.tcl
  source $root_dir/flow/ppe_slice/settings_closure.tcl
  read_kit_libs $corner
} elseif {$level eq "top"} {
  source $root_dir/flow/comber_ppe/settings.tcl
  source $root_dir/flow/comber_ppe/settings_closure.tcl
  read_kit_libs $corner
  read_liberty [dict get $sensor_libs $corner]
  read_liberty $slice_views/ppe_slice_$corner.lib
} else {
  error "clock levels: LEVEL is $level, not slice or top"
}
read_db $::env(CHECK_DB)
# CHECK_SPEF=placement times a database before routing on the flow's wire estimate
if {$::env(CHECK_SPEF) eq "placement"} {
  read_constraints_after_tree $::env(CHECK_SDC)
  set_wire_parasitics
  if {$level eq "top" && $clock_tree eq "1.2"} {
    set_wire_rc -clock -layers $clock_wire_layers
  } else {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement
} else {
  read_spef $::env(CHECK_SPEF)
  read_constraints_after_tree $::env(CHECK_SDC)
}
unset_timing_derate
# the slice's clock pin slew of its timing views; the top's port is driven as its constraints say
if {$level eq "slice"} {
  set_input_transition [dict get {ss 70 tt 60 ff 50} $corner] [get_ports clk]
}
# arrivals are found by a timing update
report_worst_slack -max -digits 1

set block [ord::get_db_block]

# Arrival of the rising clock at a pin, in ps, cached. Even with derates off the earliest and
# latest arrival differ (by 5 ps at a slice pin of the top), and the latest alone put the top's
# mean on r31's tree 8 ps above the tree stage's figure.
array set arrival_cache {}
proc arrival {name} {
  if {[info exists ::arrival_cache($name)]} { return $::arrival_cache($name) }
  set pin [expr {[string first / $name] >= 0 ? [get_pins $name] : [sta::get_port_pin_error port [get_ports $name]]}]
  if {$pin eq ""} { error "clock levels: no pin $name" }
  set vertex [lindex [$pin vertices] 0]
  set sum 0.0
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} { error "clock levels: no clock arrives at $name" }
    set sum [expr {$sum + [$path arrival] * 1e12}]
  }
  set ::arrival_cache($name) [expr {$sum / 2}]
  return $::arrival_cache($name)
}
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The level of a cell of the tree, by its name (the tree builder's names and the flow's own) and
# its master. The order matters: the first pattern that matches wins.
if {$level eq "slice"} {
  set level_rules {
    {^clock_port_buffer$}                 {port buffer}
    {^clock_split_}                       {copies of split tree buffers}
    {^macro_clock_buffer_}                {SRAM clock buffers}
    {^clkbuf_regs_0_clk$}                 {split: gates' and registers' trees}
    {^clkbuf_0_clk$}                      {gates' tree root}
    {^clkbuf_([0-9]+)_[0-9]+_([0-9]+_)?clk$} {gates' tree level \1}
    {^clkbuf_([0-9]+)_[0-9]+__f_clk$}     {gates' tree level \1}
    {^clkbuf_leaf_[0-9]+_clk$}            {gates' tree leaf}
    {^clkbuf_0_clk_regs$}                 {registers' tree root}
    {^clkbuf_([0-9]+)_[0-9]+_([0-9]+_)?clk_regs$} {registers' tree level \1}
    {^clkbuf_([0-9]+)_[0-9]+__f_clk_regs$} {registers' tree level \1}
    {^clkbuf_leaf_[0-9]+_clk_regs$}       {registers' tree leaf}
    {^clkbuf_0__[0-9]+_$}                 {gated tree root}
    {^clkbuf_([0-9]+)_[0-9]+_([0-9]+_)?_[0-9]+_$} {gated tree level \1}
    {^clkbuf_([0-9]+)_[0-9]+__f__[0-9]+_$} {gated tree level \1}
    {^clkbuf_leaf_[0-9]+__[0-9]+_$}       {gated tree leaf}
    {^delaybuf_}                          {latency balancing}
    {^clkbuf_}                            {other tree buffer}
  }
} else {
  set level_rules {
    {^slice_clock_port}                   {P: port buffer}
    {^slice_clock_mid}                    {P: midway buffer}
    {^slice_clock_(lower|upper)}          {P: pair buffer}
    {^clk_balance_}                       {series buffers}
    {^clkbuf_regs_0_clk$}                 {spine: split}
    {^clkbuf_0_}                          {spine: tree roots}
    {^clkbuf_leaf_}                       {spine: leaves}
    {^clkbuf_([0-9]+)_}                   {spine: tree level \1}
    {^delaybuf_}                          {spine: latency balancing}
    {^(notch|leaf)_split_}                {spine: split leaves}
    {^clkbuf_|^clk_}                      {spine: other tree buffer}
  }
}
proc cell_level {inst} {
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return "clock gates" }
  foreach {pattern label} $::level_rules {
    set groups [regexp -inline -- $pattern $name]
    if {[llength $groups]} { return [string map [list {\1} [lindex $groups 1]] $label] }
  }
  if {[string match BUF* $master] || [string match *INV* $master]} { return "other: [regsub {[0-9]+} $name N]" }
  error "clock levels: $name ($master) is in the tree and in no level"
}

# register clock pins: sequential cells other than clock gates and macros
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  if {![string match DFF* [$master getName]] && ![string match SDF* [$master getName]] \
    && ![string match DHL* [$master getName]] && ![string match DLL* [$master getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  lappend sinks $clock
}
# At the top only the registers on clk count, as in the spine's mean that the flow balances:
# the pclk registers' short tree would pull the mean down.
if {$level eq "top"} {
  set on_clk [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sinks [lmap pin [dict keys $on_clk] {sta::sta_to_db_pin $pin}]
}
if {[llength $sinks] < 100} { error "clock levels: only [llength $sinks] register clock pins" }

# trace one sink back to the port: a list of {level cell_ps wire_ps} from the port down
proc trace {sink} {
  set hops {}
  set load $sink
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$load getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set load_arrival [arrival [iterm_name $load]]
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] == 0} { error "clock levels: [$net getName] has no driver" }
      set port_arrival [arrival [[lindex [$net getBTerms] 0] getName]]
      return [linsert $hops 0 [list "port wire" 0.0 [expr {$load_arrival - $port_arrival}]]]
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { error "clock levels: [$inst getName] has no clock input" }
    set out_arrival [arrival [iterm_name $driver]]
    set in_arrival [arrival [iterm_name $input]]
    set hops [linsert $hops 0 [list [cell_level $inst] [expr {$out_arrival - $in_arrival}] \
      [expr {$load_arrival - $out_arrival}] [[$inst getMaster] getName]]]
    set load $input
  }
  error "clock levels: [iterm_name $sink] is over 64 cells deep"
}

array set cell_sum {}
array set wire_sum {}
array set count {}
array set masters {}
set order {}
set total 0.0
set depths {}
# the paths of a few registers in the log: the first register of each distinct sequence of levels
set shown {}
foreach sink $sinks {
  set hops [trace $sink]
  set shape [lmap hop $hops {lindex $hop 0}]
  if {$shape ni $shown && [llength $shown] < 12} {
    lappend shown $shape
    puts "clock levels: path to [iterm_name $sink], [format %.1f [arrival [iterm_name $sink]]] ps"
    foreach hop $hops {
      lassign $hop name cell wire master
      puts [format "  %-34s %-22s cell %6.1f wire %6.1f" $name $master $cell $wire]
    }
  }
  lappend depths [llength $hops]
  set seen {}
  foreach hop $hops {
    lassign $hop name cell wire master
    if {![info exists cell_sum($name)]} {
      set cell_sum($name) 0.0; set wire_sum($name) 0.0; set count($name) 0; lappend order $name
    }
    set cell_sum($name) [expr {$cell_sum($name) + $cell}]
    set wire_sum($name) [expr {$wire_sum($name) + $wire}]
    incr count($name)
    if {$master ne ""} { dict incr masters($name) $master }
  }
  set total [expr {$total + [arrival [iterm_name $sink]]}]
}
set registers [llength $sinks]
set mean [expr {$total / $registers}]
set arrivals [lsort -real [lmap sink $sinks {arrival [iterm_name $sink]}]]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set latest_sink ""
foreach sink $sinks { if {[arrival [iterm_name $sink]] == $latest} { set latest_sink $sink } }
puts "clock levels: path to the latest register, [iterm_name $latest_sink], [format %.1f $latest] ps"
foreach hop [trace $latest_sink] {
  lassign $hop name cell wire master
  puts [format "  %-34s %-22s cell %6.1f wire %6.1f" $name $master $cell $wire]
}

set out [open $::env(LEVEL_OUT) w]
set drive [expr {$level eq "slice" ? "clock pin slew as the timing views" : "clock port driven as the constraints say"}]
puts $out "# Clock tree levels of $level, corner $corner, derates off, $drive."
set parasitics [expr {$::env(CHECK_SPEF) eq "placement" ? "the placement estimate" : "its SPEF"}]
puts $out "# Generated by scripts/clock_tree_levels.tcl from [file tail $::env(CHECK_DB)] and $parasitics; do not edit."
puts $out "# Each level's delays are summed over the registers that pass it and divided by all registers,"
puts $out "# so the columns add up to the registers' mean arrival. 'passes' is the share of registers"
puts $out "# whose path holds the level (a level passed twice counts twice)."
puts $out [format "registers %d, mean arrival %.1f ps, cells on a path %d to %d" $registers $mean \
  [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
puts $out [format "earliest %.1f ps (%.1f before the mean), latest %.1f ps (%.1f after), skew %.1f ps" \
  $earliest [expr {$mean - $earliest}] $latest [expr {$latest - $mean}] [expr {$latest - $earliest}]]
puts $out [format "%-34s %7s %8s %8s %8s  %s" level passes cell_ps wire_ps sum_ps masters]
set cells 0.0
set wires 0.0
foreach name $order {
  set cell [expr {$cell_sum($name) / $registers}]
  set wire [expr {$wire_sum($name) / $registers}]
  set cells [expr {$cells + $cell}]
  set wires [expr {$wires + $wire}]
  set list {}
  if {[info exists masters($name)]} {
    dict for {master n} $masters($name) { lappend list "[string map {_ASAP7_75t_ _} $master] $n" }
  }
  puts $out [format "%-34s %6.0f%% %8.1f %8.1f %8.1f  %s" $name [expr {100.0 * $count($name) / $registers}] \
    $cell $wire [expr {$cell + $wire}] [join [lrange [lsort -dictionary $list] 0 5] ", "]]
}
puts $out [format "%-34s %7s %8.1f %8.1f %8.1f" total "" $cells $wires [expr {$cells + $wires}]]

# slices' clock pins
if {$level eq "top"} {
  set slice_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ppe_slice"} { lappend slice_pins [list [$inst getName] [$inst findITerm clk]] }
  }
  foreach item [lsort -index 0 $slice_pins] {
    set pin [lindex $item 1]
    puts $out [format "\n%s at %.1f ps" [iterm_name $pin] [arrival [iterm_name $pin]]]
    foreach hop [trace $pin] {
      lassign $hop name cell wire master
      puts $out [format "  %-32s %-22s cell %6.1f wire %6.1f" $name $master $cell $wire]
    }
  }
}
close $out
if {abs($cells + $wires - $mean) > 0.5} {
  error [format "clock levels: the levels add up to %.1f ps, the mean arrival is %.1f ps" [expr {$cells + $wires}] $mean]
}
puts [format "clock levels: %s %s, %d registers, mean %.1f ps, written to %s" $level $corner $registers $mean $::env(LEVEL_OUT)]
