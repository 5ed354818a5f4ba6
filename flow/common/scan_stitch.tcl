# Scan chains stitched by location, after detailed placement

# The clock source of a register: a port, through buffers, inverters and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# Bands of the given height, walked left to right and right to left in turn, so each link is short.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

# Registers under one clock gate share a subtree of the clock, so the chain takes each gate's
# registers in a row: a link between subtrees can see 70 ps of skew and need hold buffers.
proc serpentine_by_clock_net {insts band group_band} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set row [expr {int([ord::dbu_to_microns [expr {$sum_y / $count}]] / $group_band)}]
    set x [expr {$sum_x / $count}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $net]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[serpentine [dict get $groups [lindex $item 2]] $band]
  }
  puts "scan stitch: [llength $insts] registers in [dict size $groups] clock groups"
  return $order
}

# A synchronizer's first stage is followed directly by its second, so no chain ends on it and
# its output feeds nothing but the second stage's D and SI.
proc keep_synchronizers_paired {order} {
  set block [ord::get_db_block]
  set second {}
  foreach inst $order {
    set name [$inst getName]
    if {[regsub {meta_q\$_DFF_P_} $name {sync_out$_DFF_P_} partner]} {
      set other [$block findInst $partner]
      if {$other eq "NULL"} { error "scan stitch: $name has no second stage $partner" }
      dict set second $name $other
    }
  }
  set seconds [lmap name [dict keys $second] {[dict get $second $name] getName}]
  set result {}
  foreach inst $order {
    if {[$inst getName] in $seconds} continue
    lappend result $inst
    if {[dict exists $second [$inst getName]]} { lappend result [dict get $second [$inst getName]] }
  }
  if {[llength $result] != [llength $order]} { error "scan stitch: synchronizer pairing lost registers" }
  return $result
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The scan-out port's net is driven by a tie cell, directly or through its port buffer; the
# chain's last register takes the tie's place.
proc attach_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "scan stitch: no port $port" }
  set port_net [$bterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "scan stitch: $port has no driver" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match TIE* $cell]} {
      if {$port_net eq [$bterm getNet]} {
        $bterm disconnect
        $bterm connect $net
      } else {
        foreach iterm [$port_net getITerms] {
          if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $net }
        }
      }
      if {[llength [$port_net getITerms]] <= 1 && [llength [$port_net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $port_net
      }
      return
    }
    if {![string match BUF* $cell]} { error "scan stitch: $port is driven by $cell, not by a tie cell" }
    set port_net [[$inst findITerm A] getNet]
  }
  error "scan stitch: no tie cell found behind $port"
}

proc stitch_chain {in_port out_port flops} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $in_port]
  if {$bterm eq "NULL"} { error "scan stitch: no port $in_port" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_port]
    $bterm connect $net
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net [$inst findITerm QN] "[$inst getName]_scan_qn"]
  }
  attach_scan_out $out_port $net
}

# Walks each chain back from its scan-out port and returns its length; a break is an error.
proc trace_chain {in_port out_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $out_port] getNet]
  set length 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $in_port} { return $length }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "scan chain $in_port to $out_port: net [$net getName] has no driver" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan chain $in_port to $out_port: reaches [$inst getName] ($cell)"
    }
    if {$net eq "NULL" || $length > 100000} { error "scan chain $in_port to $out_port is open" }
  }
}

# chains: list of {in_port out_port registers}
proc stitch_chains {chains} {
  set total 0
  foreach chain $chains {
    lassign $chain in_port out_port flops
    stitch_chain $in_port $out_port $flops
  }
  foreach chain $chains {
    lassign $chain in_port out_port flops
    set length [trace_chain $in_port $out_port]
    if {$length != [llength $flops]} {
      error "scan chain $in_port to $out_port holds $length registers, [llength $flops] planned"
    }
    puts "scan chain $in_port -> $out_port: $length registers"
    incr total $length
  }
  set all [llength [scan_flops]]
  if {$total != $all} { error "scan chains hold $total of $all scan registers" }
}

# Splits an ordered list of registers into parts of nearly equal length, never between the two
# stages of a synchronizer.
proc split_even {items parts} {
  set result {}
  set count [llength $items]
  set first 0
  for {set part 0} {$part < $parts} {incr part} {
    set last [expr {($part + 1) * $count / $parts - 1}]
    if {$last < $count - 1 && [string match {*meta_q$_DFF_P_} [[lindex $items $last] getName]]} { incr last }
    lappend result [lrange $items $first $last]
    set first [expr {$last + 1}]
  }
  return $result
}
