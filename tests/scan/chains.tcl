# Scan chain tracing on the open database

proc scan_port_index {name base} {
  if {[regexp "^${base}\\\[(\\d+)\\\]\$" $name -> index]} { return $index }
  return -1
}

proc scan_output_indices {block} {
  set indices {}
  foreach bterm [$block getBTerms] {
    set index [scan_port_index [$bterm getName] scan_out]
    if {$index >= 0} { lappend indices $index }
  }
  return [lsort -integer $indices]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  if {[llength $inputs] != 1} { return NULL }
  return [lindex $inputs 0]
}

# A slice's chains as its own run traced them: chains (index -> {input flops inversions}) and
# total (its scan registers)
proc read_slice_chains {path} {
  set chains {}
  set total -1
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) (-?\d+) (\d+) (\d+)$} $line -> out in flops inversions]} {
      dict set chains $out [list $in $flops $inversions]
    } elseif {[regexp {^scan_flops (\d+) } $line -> count]} {
      set total $count
    }
  }
  close $file
  if {[dict size $chains] == 0 || $total < 0} { error "$path holds no chain table" }
  return [dict create chains $chains total $total]
}

# Walks from scan_out[index] back along SI to a scan input, through buffers, inverters and
# hardened slices. A chain that ends anywhere else is returned with input -1 and the reason.
proc trace_scan_chain {block index slice_chains} {
  set chain [dict create input -1 flops 0 inversions 0 registers {} segments {} end ""]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      dict set chain end "an unconnected pin"
      return $chain
    }
    set name [$net getName]
    if {[dict exists $seen $name]} {
      dict set chain end "a loop at net $name"
      return $chain
    }
    dict set seen $name 1

    foreach bterm [$net getBTerms] {
      set input [scan_port_index [$bterm getName] scan_in]
      if {$input >= 0} {
        dict set chain input $input
        dict set chain end [$bterm getName]
        return $chain
      }
    }

    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      dict set chain end "net $name, which has no driver"
      return $chain
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]

    if {[string match SDFH* $cell] && $pin eq "QN"} {
      dict incr chain flops
      dict incr chain inversions
      dict lappend chain registers [$inst getName]
      set net [[$inst findITerm SI] getNet]
    } elseif {[dict exists $slice_chains $cell] && [scan_port_index $pin scan_out] >= 0} {
      # A hardened slice counts as the chain segment that its own run traced.
      set table [dict get $slice_chains $cell chains]
      set inner [scan_port_index $pin scan_out]
      if {![dict exists $table $inner]} {
        dict set chain end "[$inst getName]/$pin, which the slice's chain table lacks"
        return $chain
      }
      lassign [dict get $table $inner] input flops inversions
      if {$input != $inner} {
        dict set chain end "[$inst getName]/$pin, whose chain does not reach scan_in\[$inner\] inside the slice"
        return $chain
      }
      dict incr chain flops $flops
      dict incr chain inversions $inversions
      dict lappend chain segments "[$inst getName] $inner $flops"
      set net [[$inst findITerm "scan_in\[$input\]"] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $cell] && [single_input $inst] ne "NULL"} {
      if {[string match INV* $cell]} { dict incr chain inversions }
      set net [[single_input $inst] getNet]
    } else {
      dict set chain end "[$inst getName]/$pin ($cell)"
      return $chain
    }
  }
}

# One row per chain, then the register count: scan flops here plus those of every slice chain
# passed through, against the distinct ones that the chains hold.
proc write_chain_table {block path slice_chains} {
  set rows {}
  set on_chains {}
  set shared 0
  foreach index [scan_output_indices $block] {
    set chain [trace_scan_chain $block $index $slice_chains]
    set input [dict get $chain input]
    set flops [dict get $chain flops]
    set inversions [dict get $chain inversions]
    lappend rows "chain $index $input $flops $inversions"
    if {$input == $index} {
      puts "scan chain: scan_in\[$input\] -> scan_out\[$index\], $flops registers, $inversions inversions"
    } else {
      puts "scan chain: scan_out\[$index\] traces back to [dict get $chain end] after $flops registers"
    }
    foreach key [concat [dict get $chain registers] [dict get $chain segments]] {
      if {[dict exists $on_chains $key]} { incr shared }
      dict set on_chains $key 1
    }
  }

  set total 0
  set chained 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      incr total
      if {[dict exists $on_chains [$inst getName]]} { incr chained }
    } elseif {[dict exists $slice_chains $cell]} {
      incr total [dict get $slice_chains $cell total]
      dict for {inner row} [dict get $slice_chains $cell chains] {
        set flops [lindex $row 1]
        if {[dict exists $on_chains "[$inst getName] $inner $flops"]} { incr chained $flops }
      }
    }
  }
  puts "scan chain: $chained of $total scan registers on a chain, $shared on more than one"

  set file [open $path w]
  puts $file "chains [llength $rows]"
  puts $file [join $rows "\n"]
  puts $file "scan_flops $total $chained $shared"
  close $file
}
