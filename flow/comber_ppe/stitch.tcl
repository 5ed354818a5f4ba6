# comber_ppe scan chains of the spine, one clock domain a chain, stitched by location
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
source [file join [file dirname [info script]] top_checks.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_closure.tcl]
source [file join [file dirname [info script]] open.tcl]

open_top $::env(STAGE_IN) ss
read_constraints $sdc
set_wire_parasitics
set_top_layers

set domains {}
foreach flop [scan_flops] {
  set root [clock_root $flop]
  if {![dict exists $scan_chains $root]} { error "scan stitch: [$flop getName] is clocked from $root, which has no chain" }
  dict lappend domains $root $flop
}
set chains {}
dict for {root bits} $scan_chains {
  if {![dict exists $domains $root]} { error "scan stitch: no scan register on $root" }
  set order [keep_synchronizers_paired [serpentine_by_clock_net [dict get $domains $root] $scan_band $scan_group_band]]
  foreach part [split_even $order [llength $bits]] bit $bits {
    lappend chains [list "scan_in\[$bit\]" "scan_out\[$bit\]" $part]
  }
}
stitch_chains $chains

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
check_placement -verbose

global_connect
check_top_supplies
save_stage $::env(STAGE_OUT)
