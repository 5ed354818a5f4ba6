# Bad copies of the slice's LEF, each of which check_slice_orientation must fail on the routed top.
# tclsh scripts/faults/slice_lef.tcl -db TOP.odb -lef ppe_slice.lef -out DIR [-threads N]

array set option {-db "" -lef "" -out build/checks/faults -threads 4}
array set option $argv
set root [file normalize [file join [file dirname [info script]] .. ..]]
set out $option(-out)
file mkdir $out

# fault, items that must fail, text to find, its replacement
set faults {
  symmetry_x {symmetry.u_slice0 symmetry.u_slice2}
    "SYMMETRY X Y ;" "SYMMETRY X ;"
  pin_next_track {lef.view wires.u_slice0 wires.u_slice1 wires.u_slice2 wires.u_slice3}
    "RECT  0 73.728 0.24 73.752 ;" "RECT  0 73.776 0.24 73.8 ;"
  pin_half_track {tracks.u_slice0 tracks.u_slice1 tracks.u_slice2 tracks.u_slice3 wires.u_slice0 wires.u_slice1
    wires.u_slice2 wires.u_slice3}
    "RECT  0 73.728 0.24 73.752 ;" "RECT  0 73.752 0.24 73.776 ;"
}

proc run_check {lef log} {
  global option root
  set failed [catch {exec env CHECK_IGNORE_PENDING=1 CHECK_DB=$option(-db) CHECK_LEF=$lef \
    openroad -exit -no_init -no_splash -threads $option(-threads) $root/scripts/check_slice_orientation.tcl >& $log}]
  set handle [open $log]
  set words {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(ok|FAIL|open|--)\s+(\S+)\s} $line -> word item]} { dict set words $item $word }
  }
  close $handle
  return [list $failed $words]
}

foreach input [list $option(-db) $option(-lef)] {
  if {$input eq "" || ![file exists $input]} {
    puts "faults: not shown, no input $input"
    exit 1
  }
}

lassign [run_check $option(-lef) $out/slice_lef_input.log] failed before
if {$failed} {
  puts "faults: not shown, the check fails on the input ($out/slice_lef_input.log)"
  exit 1
}

set handle [open $option(-lef)]
set text [read $handle]
close $handle

set shown 0
set missed 0
foreach {fault items find replace} $faults {
  # req_valid's pin is the one moved; the text must be found exactly once.
  if {[set count [regsub -all -- [string map {. \\. [ \\[ ] \\]} $find] $text $replace edited]] != 1} {
    puts "fault $fault: not shown, \"$find\" found $count times in $option(-lef)"
    incr missed
    continue
  }
  set copy $out/ppe_slice_$fault.lef
  set handle [open $copy w]
  puts -nonewline $handle $edited
  close $handle

  lassign [run_check $copy $out/slice_lef_$fault.log] failed after
  set problems {}
  foreach item $items {
    set was [expr {[dict exists $before $item] ? [dict get $before $item] : "absent"}]
    set now [expr {[dict exists $after $item] ? [dict get $after $item] : "absent"}]
    if {$was ne "ok"} { lappend problems "$item is $was on the input" }
    if {$now ne "FAIL"} { lappend problems "$item is $now on the fault" }
  }
  if {!$failed} { lappend problems "the check passed" }
  if {[llength $problems]} {
    puts "fault $fault: not shown, [join $problems {, }] ($out/slice_lef_$fault.log)"
    incr missed
  } else {
    puts "fault $fault: check_slice_orientation fails on [join $items {, }]"
    incr shown
  }
}

puts "faults: $shown shown, $missed not shown"
exit [expr {$missed ? 1 : 0}]
