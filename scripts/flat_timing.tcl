# Comber-PPE flat timing at one mode and corner, run in sta from the repository root
source [file join [file dirname [info script]] .. flow common session.tcl]

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat timing: $name is not set" }
  return $::env($name)
}

set mode [input FLAT_MODE]
set corner [input FLAT_CORNER]
set slices [input FLAT_SLICES]
set out [input FLAT_OUT]
if {$mode ni {func shift}} { error "flat timing: FLAT_MODE is $mode, not func or shift" }
if {$corner ni {ss ff}} { error "flat timing: FLAT_CORNER is $corner, not ss or ff" }
if {$slices ni {netlist view}} { error "flat timing: FLAT_SLICES is $slices, not netlist or view" }
file mkdir $out
file delete $out/result.txt

# inputs
set top_netlist [input FLAT_TOP_NETLIST]
set top_spef [input FLAT_TOP_SPEF]
set sensor_lib views/tv_sensor_$corner.lib
set sdc constraints/comber_ppe.sdc
set files [list $top_netlist $top_spef $sensor_lib $sdc]
if {$slices eq "netlist"} {
  set slice_netlist [input FLAT_SLICE_NETLIST]
  set slice_spefs [input FLAT_SLICE_SPEFS]
  if {[llength $slice_spefs] % 2} { error "flat timing: FLAT_SLICE_SPEFS must pair each slice instance with its SPEF" }
  lappend files $slice_netlist {*}[dict values $slice_spefs]
} else {
  set slice_view [input FLAT_SLICE_VIEW]
  lappend files $slice_view
}
set missing [lmap file $files { expr {[file isfile $file] ? [continue] : $file} }]
if {[llength $missing]} { error "flat timing: missing inputs: [join $missing {, }]" }

set title "comber_ppe flat timing, $mode, [string toupper $corner]"
if {$slices eq "view"} { set title "comber_ppe timing with the slices by their Liberty view, $mode, [string toupper $corner]" }
set report $out/report.txt
set handle [open $report w]
puts $handle "# $title"
foreach file $files { puts $handle "# read $file" }
close $handle

# libraries
suppress_msg 1212 198
# ASAP7's clock gates give their falling-only GCLK arc a condition that holds whenever SE is 1,
# and OpenSTA then drops the gate's default arc, so in shift mode no rising edge reaches the
# registers behind a gate. The sequential libraries are read from copies without that condition.
file mkdir $out/liberty
rename read_liberty read_liberty_as_given
proc read_liberty {file} {
  if {![string match *_SEQ_* [file tail $file]]} { return [read_liberty_as_given $file] }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} { return [read_liberty_as_given $file] }
  set copy $::out/liberty/[file tail $file]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return [read_liberty_as_given $copy]
}
read_kit_libs $corner
rename read_liberty {}
rename read_liberty_as_given read_liberty
read_liberty $sensor_lib
if {$slices eq "view"} { read_liberty $slice_view }

# design
read_verilog $top_netlist
if {$slices eq "netlist"} { read_verilog $slice_netlist }
link_design comber_ppe
elapsed linked

# Tap, filler and decap cells come without Liberty and without signal pins. Any other cell
# without Liberty would cut the paths through it.
set known {}
foreach cell [get_lib_cells */*] { dict set known [get_name $cell] 1 }
set leaves [get_cells -hierarchical * -filter "is_hierarchical == 0"]
set physical {}
foreach cell $leaves {
  set master [get_property $cell ref_name]
  if {[dict exists $known $master]} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    error "flat timing: [get_full_name $cell] ($master) has no Liberty cell"
  }
  dict incr physical $master
}

set copies [lsort [lmap cell [get_cells * -filter "ref_name == ppe_slice"] {get_full_name $cell}]]
if {![llength $copies]} { error "flat timing: comber_ppe holds no ppe_slice instance" }
foreach copy $copies {
  set hierarchical [get_property [get_cells $copy] is_hierarchical]
  if {$slices eq "netlist" && !$hierarchical} { error "flat timing: $copy is not linked to the slice's netlist" }
  if {$slices eq "view" && $hierarchical} { error "flat timing: $copy is not linked to the slice's view" }
}

# cells of each slice copy and of the spine
set members [dict create]
set spine {}
foreach cell $leaves {
  set name [get_full_name $cell]
  set owner [lsearch -inline -exact $copies [lindex [split $name /] 0]]
  if {$owner eq ""} {
    lappend spine $cell
  } elseif {$slices eq "netlist"} {
    dict lappend members $owner $cell
  }
}
if {$slices eq "view"} {
  foreach copy $copies { dict set members $copy [get_cells $copy] }
}

# parasitics
# The top's file is read first, because a top-level net read later would replace the slice's
# part of every boundary net, which each copy's file adds through the slice pin. Each file is
# read once and before the SDC, since a second read of a copy's file would add its capacitance
# again. The SDC sets its port loads before it asks for the first arrival.
# Sign-off's own SPEF declares | as its divider when the layout's names hold a slash.
proc read_parasitics {file args} {
  set handle [open $file]
  set divider ""
  for {set line 0} {$line < 50 && [gets $handle text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} break
  }
  close $handle
  if {$divider eq ""} { error "flat timing: $file has no *DIVIDER line" }
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

read_parasitics $top_spef
if {$slices eq "netlist"} {
  foreach copy [dict keys $slice_spefs] {
    if {$copy ni $copies} { error "flat timing: FLAT_SLICE_SPEFS names $copy, which is no slice instance" }
  }
  foreach copy $copies {
    if {![dict exists $slice_spefs $copy]} { error "flat timing: no SPEF for $copy" }
    read_parasitics [dict get $slice_spefs $copy] -path $copy
  }
}
elapsed "parasitics read"

# annotation
# Each level's sign-off requires every loaded net to carry parasitics, so a loaded driver
# without them here means a SPEF that does not belong to its netlist or copy, or a boundary
# net whose two parts did not join at the slice pin. The limit is therefore zero. Drivers
# with no load (the reserved request bits, dummy clock loads) are listed and not counted.
set limit 0
set annotation $out/annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "flat timing: the annotation report names $name, which is not in the design" }
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  set found 0
  while {!$found && [$edges has_next]} { set found [expr {[[$edges next] role] eq "wire"}] }
  $edges finish
  return $found
}

set section ""
set dangling {}
set unannotated {}
set partial {}
set sections 0
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    set unannotated_count $count
    incr sections
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set partial_count $count
    incr sections
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    if {[loaded $name]} { lappend unannotated $name } else { lappend dangling $name }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line]} {
  } else {
    error "flat timing: unparsed line in $annotation: $line"
  }
}
if {$sections != 2 || [llength $unannotated] + [llength $dangling] != $unannotated_count \
      || [llength $partial] != $partial_count} {
  error "flat timing: $annotation does not list what its counts say"
}
set missing_count [expr {[llength $unannotated] + [llength $partial]}]
set handle [open $report a]
puts $handle [format "# parasitics: %d loaded drivers unannotated, %d partially annotated, %d unloaded drivers unannotated (limit %d)" \
  [llength $unannotated] [llength $partial] [llength $dangling] $limit]
set stems [lsort -unique [lmap master [dict keys $physical] {regsub {(x\w+)?_ASAP7_75t_\w+$} $master ""}]]
puts $handle [format "# %d cells without Liberty or signal pins (%s)" [tcl::mathop::+ 0 {*}[dict values $physical]] [join $stems {, }]]
close $handle
if {$missing_count > $limit} {
  error "flat timing: parasitics not annotated on $missing_count loaded drivers (limit $limit), first: [lrange [concat $unannotated $partial] 0 9]"
}

# constraints
# clk and pclk have no common period in func. Every path between them is bounded by
# set_max_delay, so the timer's warning about their cycle accounting is left out.
suppress_msg 1010
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_constraints $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
elapsed "constraints read"

# what check_setup finds, listed and left to each level's sign-off to judge
set handle [open $out/check_setup.txt w]
set found {}
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  puts $handle [lindex $problem 0]
  foreach object [lrange $problem 1 end] { puts $handle "  $object" }
  lappend found [string trimright [regsub {^Warning: } [lindex $problem 0] ""] .]
}
close $handle
set handle [open $report a]
puts $handle "# check_setup: [expr {[llength $found] ? [join $found {; }] : {clean}}]"
close $handle

# path classes
# A path belongs to a slice copy when it starts and ends there, and to the spine when neither
# end is in a slice (ports included). Every other path crosses between spine and slice.
set classes {}
set slice_cells {}
foreach copy $copies { lappend slice_cells {*}[dict get $members $copy] }
set spine_starts [concat $spine [all_inputs]]
set spine_ends [concat $spine [all_outputs]]
if {$slices eq "netlist"} {
  foreach copy $copies {
    group_path -name $copy -from [dict get $members $copy] -to [dict get $members $copy]
    lappend classes $copy
  }
}
group_path -name boundary -from $slice_cells -to $spine_ends
group_path -name boundary -from $spine_starts -to $slice_cells
foreach copy $copies {
  set others [lmap other $copies { expr {$other eq $copy ? [continue] : [dict get $members $other]} }]
  if {[llength $others]} { group_path -name boundary -from [dict get $members $copy] -to [concat {*}$others] }
}
group_path -name spine -from $spine_starts -to $spine_ends
lappend classes boundary spine

# whole design
proc figure {value} { return [format %.1f $value] }
set result [dict create mode $mode corner $corner slices $slices copies [llength $copies] \
  top_netlist $top_netlist top_spef $top_spef]
if {$slices eq "netlist"} {
  dict set result slice_netlist $slice_netlist
  dict set result slice_spefs [lsort -unique [dict values $slice_spefs]]
} else {
  dict set result slice_view $slice_view
}
foreach {check side} {setup max hold min} {
  dict set result ${check}_wns [figure [worst_slack -$side]]
  dict set result ${check}_tns [figure [total_negative_slack -$side]]
  dict set result ${check}_failing [sta::endpoint_violation_count $side]
}
elapsed timed
set references [lmap key [lsort [array names ::clock_arrival::chosen]] {join [split $key ,] " at "}]

# by class
# The path groups give each endpoint its worst path in every class, and a path's class is
# found again from the names of its two ends.
proc class_of {end} {
  set ends {}
  foreach side {startpoint endpoint} {
    set top [lindex [split [get_full_name [get_property $end $side]] /] 0]
    lappend ends [expr {$top in $::copies ? $top : "spine"}]
  }
  lassign $ends start finish
  if {$start eq "spine" && $finish eq "spine"} { return spine }
  if {$start eq $finish && $::slices eq "netlist"} { return $start }
  return boundary
}

foreach class $classes {
  foreach check {setup hold} {
    dict set result ${class}_${check}_tns 0.0
    dict set result ${class}_${check}_failing 0
  }
}
foreach end [find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
  set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
  set key [class_of $end]_${check}_wns
  set slack [get_property $end slack]
  if {![dict exists $result $key] || $slack < [dict get $result $key]} { dict set result $key $slack }
}
foreach end [find_timing_paths -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
  set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
  set class [class_of $end]
  dict set result ${class}_${check}_tns [expr {[dict get $result ${class}_${check}_tns] + [get_property $end slack]}]
  dict incr result ${class}_${check}_failing
}

# Every path must fall in one class, so the worst of the classes is the design's worst.
set handle [open $report a]
puts $handle "# port budgets count from [join $references {, }]"
foreach check {setup hold} {
  set worst ""
  foreach class $classes {
    if {![dict exists $result ${class}_${check}_wns]} { error "flat timing: no $check path in class $class" }
    foreach figure {wns tns} { dict set result ${class}_${check}_$figure [figure [dict get $result ${class}_${check}_$figure]] }
    set wns [dict get $result ${class}_${check}_wns]
    if {$worst eq "" || $wns < $worst} { set worst $wns }
  }
  if {abs($worst - [dict get $result ${check}_wns]) > 0.05} {
    error "flat timing: the worst $check path of the classes ($worst ps) is not the design's ([dict get $result ${check}_wns] ps)"
  }
  puts $handle [format "\n%-10s %10s %12s %9s" $check "worst ps" "TNS ps" failing]
  foreach class [concat $classes whole] {
    set prefix [expr {$class eq "whole" ? "" : "${class}_"}]
    puts $handle [format "%-10s %10s %12s %9d" $class [dict get $result ${prefix}${check}_wns] \
      [dict get $result ${prefix}${check}_tns] [dict get $result ${prefix}${check}_failing]]
  }
}
puts $handle "\nWorst paths of each class (path group), setup then hold"
close $handle
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay $side -group_path_count 1 -fields {slew cap input_pin} -digits 1 >> $report
}
elapsed reported

set handle [open $out/result.txt w]
dict for {key value} $result { puts $handle "$key $value" }
close $handle
puts "flat timing: $title: setup WNS [dict get $result setup_wns] ps, hold WNS [dict get $result hold_wns] ps; $report"
