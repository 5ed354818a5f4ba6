# Plants each fault in a copy of a level's database and runs the check that must catch it.
# tclsh scripts/faults/run.tcl -slice DB -top DB -out DIR [-threads N]
# A fault is shown when its items pass on the input and fail on the copy.

array set option {-slice "" -top "" -out build/checks/faults -threads 4}
array set option $argv
set root [file normalize [file join [file dirname [info script]] .. ..]]
set out $option(-out)

# fault, level, check, items that must fail
set faults {
  slice_outline      ppe_slice  check_floorplan     {outline}
  slice_utilization  ppe_slice  check_floorplan     {utilization}
  slvt_swap          ppe_slice  check_floorplan     {vt.slvt}
  slice_pin          ppe_slice  check_floorplan     {pins.sides}
  clock_delay        ppe_slice  check_clocks        {skew.clk window.clk}
  clock_insertion    ppe_slice  check_clocks        {insertion.clk}
  top_outline        comber_ppe check_top_floorplan {outline.die}
  top_notch          comber_ppe check_top_floorplan {outline.notch}
  top_slice_outline  comber_ppe check_top_floorplan {outline.slice}
  top_channel        comber_ppe check_top_floorplan {channel}
  top_slice_rotated  comber_ppe check_top_floorplan {slices.u_slice1 slices.pin_edges}
  top_sensor_rotated comber_ppe check_top_floorplan {sensor.place sensor.pins}
  top_keepout        comber_ppe check_top_floorplan {sensor.keepout}
  top_sensor_wire    comber_ppe check_top_floorplan {sensor.wires}
  top_port           comber_ppe check_top_floorplan {pins.sides}
  slvt_swap          comber_ppe check_top_floorplan {vt.slvt}
  clock_delay        comber_ppe check_clocks        {skew.clk window.clk}
  clock_insertion    comber_ppe check_clocks        {insertion.clk}
}
set inputs [dict create ppe_slice $option(-slice) comber_ppe $option(-top)]

proc openroad {log script args} {
  global option root
  set command [list env CHECK_IGNORE_PENDING=1 {*}$args openroad -exit -no_init -no_splash -threads $option(-threads) \
    $root/$script >& $log]
  set failed [catch {exec {*}$command}]
  return $failed
}

# {item word} of every result line in a check's log
proc words {log} {
  set handle [open $log]
  set found {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(ok|FAIL|open|--)\s+(\S+)\s} $line -> word item]} { dict set found $item $word }
  }
  close $handle
  return $found
}

# largest figure of a pattern over the check's lines
proc largest {log pattern} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set values [regexp -all -inline -- $pattern $text]
  set numbers {}
  foreach {match value} $values { lappend numbers $value }
  if {![llength $numbers]} { return "" }
  return [tcl::mathfunc::max {*}$numbers]
}

file mkdir $out
set shown 0
set missed 0
set baselines {}
foreach {fault level check items} $faults {
  set input [dict get $inputs $level]
  set tag ${level}_$fault
  if {$input eq "" || ![file exists $input]} {
    puts "fault $tag: not shown, no $level database ($input)"
    incr missed
    continue
  }

  # The clock budgets leave room that a planted fault need not use up, so both runs tighten them
  # to the input's own skew and registers' mean plus 10 ps.
  set limits {}
  if {$check eq "check_clocks"} {
    set measured $out/${level}_clocks_measured.log
    if {![file exists $measured] || [file mtime $measured] < [file mtime $input]} {
      openroad $measured scripts/$check.tcl CHECK_DB=$input CHECK_WORK=$out
    }
    set skew [largest $measured {skew ([0-9.]+) ps}]
    set insertion [largest $measured {\(mean ([0-9.]+) ps\)}]
    if {$skew eq "" || $insertion eq ""} {
      puts "fault $tag: not shown, no clock figures on the input ($measured)"
      incr missed
      continue
    }
    set limits [list CHECK_CLOCK_SKEW_PS=[expr {$skew + 10}] CHECK_CLOCK_INSERTION_PS=[expr {$insertion + 10}]]
  }

  set baseline $out/${level}_$check.log
  if {![dict exists $baselines $level $check]} {
    openroad $baseline scripts/$check.tcl CHECK_DB=$input CHECK_WORK=$out {*}$limits
    dict set baselines $level $check [words $baseline]
  }
  set before [dict get $baselines $level $check]

  set edited $out/$tag.odb
  if {[openroad $out/${tag}_edit.log scripts/faults/$fault.tcl FAULT_IN=$input FAULT_OUT=$edited]} {
    puts "fault $tag: not shown, the edit failed ($out/${tag}_edit.log)"
    incr missed
    continue
  }
  set failed [openroad $out/$tag.log scripts/$check.tcl CHECK_DB=$edited CHECK_WORK=$out {*}$limits]
  set after [words $out/$tag.log]
  # The copies are large; only the logs are kept.
  file delete $edited [file join $out ${tag}_${level}_ss.spef]

  set problems {}
  foreach item $items {
    set was [expr {[dict exists $before $item] ? [dict get $before $item] : "absent"}]
    set now [expr {[dict exists $after $item] ? [dict get $after $item] : "absent"}]
    if {$was ne "ok"} { lappend problems "$item is $was on the input" }
    if {$now ne "FAIL"} { lappend problems "$item is $now on the fault" }
  }
  if {!$failed} { lappend problems "$check passed" }
  if {[llength $problems]} {
    puts "fault $tag: not shown, [join $problems {, }] ($out/$tag.log)"
    incr missed
  } else {
    puts "fault $tag: $check fails on [join $items {, }]"
    incr shown
  }
}

puts "faults: $shown shown, $missed not shown"
exit [expr {$missed ? 1 : 0}]
