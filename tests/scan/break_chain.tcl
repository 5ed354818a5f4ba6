# Copy of a database with one chain broken: a register halfway along one chain takes its SI
# from the register halfway along another
source [file join [file dirname [info script]] chains.tcl]

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
lassign $::env(SCAN_BREAK) victim donor

set registers {}
foreach index [list $victim $donor] {
  set chain [trace_scan_chain $block $index {}]
  if {[dict get $chain input] != $index || [dict get $chain flops] < 3} {
    error "scan_out\[$index\] is not a chain of three or more registers in $::env(SCAN_DB)"
  }
  set list [dict get $chain registers]
  lappend registers [$block findInst [lindex $list [expr {[llength $list] / 2}]]]
}
lassign $registers target source

set net [[$source findITerm QN] getNet]
set si [$target findITerm SI]
$si disconnect
$si connect $net
puts "broken chain: SI of [$target getName] on scan_out\[$victim\] now on [$net getName], QN of [$source getName] on scan_out\[$donor\]"

write_db $::env(SCAN_BROKEN_DB)
