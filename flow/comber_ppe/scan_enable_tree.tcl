# scan_en buffer tree for the top's placement stage
#
# Timing-driven placement and repair_design buffer scan_en, whose setup the flow's mode cuts, for
# fanout and slew alone. In run r36 that gave a chain of 30 buffers along the spine, and scan_en
# reached slice 2's pin 3.78 ns after the die port, against the slice's 2.5 ns outside budget in
# shift. Here the placement's buffers come off the net, its loads are grouped on a fine grid
# behind one buffer each, and those buffers on a coarse grid behind one more each.

# the net that the port's input buffer drives
proc scan_enable_source {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return [[[$iterm getInst] findITerm Y] getNet] }
  }
  error "scan_enable_tree: no input buffer on $port"
}

# a pin's location in database units
proc scan_enable_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

# one buffer for each grid square's loads, at their centroid; returns the buffers
proc scan_enable_level {loads grid_um master prefix} {
  set block [ord::get_db_block]
  set step [expr {$grid_um * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set groups [dict create]
  foreach iterm $loads {
    lassign [scan_enable_location $iterm] x y
    dict lappend groups [expr {int($x / $step)}],[expr {int($y / $step)}] $iterm
  }
  set buffers {}
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [scan_enable_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$buffer findITerm Y] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    lappend buffers $buffer
  }
  return $buffers
}

proc scan_enable_tree {port fine_um coarse_um leaf_master branch_master} {
  set db [ord::get_db]

  # placement's buffers off the net
  set found {}
  set frontier [list [scan_enable_source $port]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match place* [$inst getName]]} continue
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend found [$inst getName]
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set frontier $next
  }
  if {[llength $found]} { remove_buffers {*}$found }

  # leaves, then branches
  set source [scan_enable_source $port]
  set loads [lmap iterm [$source getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  set leaves [scan_enable_level $loads $fine_um [$db findMaster $leaf_master] scan_en_leaf]
  set inputs [lmap buffer $leaves { $buffer findITerm A }]
  set branches [scan_enable_level $inputs $coarse_um [$db findMaster $branch_master] scan_en_branch]
  foreach buffer $branches { [$buffer findITerm A] connect $source }
  puts "scan_enable_tree: [llength $found] placement buffers removed, [llength $loads] loads behind [llength $leaves] leaf and [llength $branches] branch buffers"
}
