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

# Each detached macro pin goes to the tree net nearest to it among those whose driver sees the
# clock about lead ps before the registers' mean arrival.
proc hang_macro_clocks {detached lead} {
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
      set score [expr {abs($arrival - $target) + 0.5 * $distance}]
      if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $net $arrival $distance] }
    }
    lassign $best score net arrival distance
    $iterm connect $net
    puts [format "clock tree: %s/%s on %s, driver arrival %.0f ps (target %.0f), %.0f um away" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $arrival $target $distance]
  }
}
