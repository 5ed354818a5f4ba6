# Summary of the flat timing sessions: tclsh summary.tcl OUT SESSION... (SESSION is MODE_CORNER)

set out [lindex $argv 0]
set sessions [lrange $argv 1 end]
if {![llength $sessions]} { error "flat summary: no sessions named" }

proc load {file} {
  if {![file isfile $file]} { error "flat summary: $file is missing, so its session did not finish" }
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set result {}
  foreach line $lines {
    if {![regexp {^(\S+) (.*)$} $line -> key value]} { error "flat summary: unparsed line in $file: $line" }
    dict set result $key $value
  }
  return $result
}

proc value {result key} {
  if {![dict exists $result $key]} { error "flat summary: [dict get $result mode] [dict get $result corner] [dict get $result slices] has no $key" }
  return [dict get $result $key]
}

proc difference {flat views} { return [format %+.1f [expr {$flat - $views}]] }

set flat_rows {}
set compare_rows {}
foreach session $sessions {
  set flat [load $out/$session/flat/result.txt]
  set views [load $out/$session/views/result.txt]
  lassign [split $session _] mode corner
  set corner [string toupper $corner]
  foreach check {setup hold} {
    set worst ""
    foreach key [dict keys $flat u_slice*_${check}_wns] {
      set copy [lindex [split $key _] 0]_[lindex [split $key _] 1]
      if {$worst eq "" || [dict get $flat $key] < $worst} { lassign [list [dict get $flat $key] $copy] worst worst_copy }
    }
    if {$worst eq ""} { error "flat summary: $session has no slice class" }
    lappend flat_rows [format "%-6s %-6s %-6s %9s %12s %8s %9s %-9s %9s %9s" $mode $corner $check \
      [value $flat ${check}_wns] [value $flat ${check}_tns] [value $flat ${check}_failing] \
      $worst $worst_copy [value $flat boundary_${check}_wns] [value $flat spine_${check}_wns]]

    foreach {label key} {"worst slack" wns "TNS" tns "failing endpoints" failing
                         "worst, spine and slice" boundary_wns "worst, spine" spine_wns} {
      set key [expr {[string match *_wns $key] ? [string map [list _wns _${check}_wns] $key] : "${check}_$key"}]
      lappend compare_rows [format "%-6s %-6s %-6s %-24s %12s %12s %12s" $mode $corner $check $label \
        [value $flat $key] [value $views $key] [difference [value $flat $key] [value $views $key]]]
    }
  }
}

set first [load $out/[lindex $sessions 0]/flat/result.txt]
set first_views [load $out/[lindex $sessions 0]/views/result.txt]
set text [list \
  "Comber-PPE flat timing (ps): both levels' netlists and extracted parasitics, [value $first copies] slice copies, clocks propagated" \
  "top: [value $first top_netlist], [value $first top_spef] (SS file shown)" \
  "slice: [value $first slice_netlist], [value $first slice_spefs]" \
  "setup stands for every max check (recovery and clock gating too), hold for every min check" \
  "boundary: one end in a slice, the other in the spine or at a top-level port (or in another slice)" \
  "" \
  [format "%-6s %-6s %-6s %9s %12s %8s %19s %9s %9s" mode corner check WNS TNS failing "worst slice copy" boundary spine] \
  {*}$flat_rows \
  "" \
  "Against the top timed with the slice's Liberty views ([value $first_views slice_view], SS shown)." \
  "A negative difference is what the views left out. Failing endpoints of a slice are its registers" \
  "when flat and its pins in the views, so their counts differ by construction." \
  "" \
  [format "%-6s %-6s %-6s %-24s %12s %12s %12s" mode corner check figure flat views "flat - views"] \
  {*}$compare_rows]

# Verdict on the flat figures. A miss listed in signoff/pending as flat_timing.MODE.CORNER.CHECK
# stays open; a listed item that passes fails, so that its row goes.
set pending {}
set list [file join [file dirname [info script]] .. .. signoff pending]
if {[file exists $list]} {
  set handle [open $list]
  foreach line [split [read $handle] \n] {
    if {[regexp {^flat_timing\.(\S+)} $line -> item]} { lappend pending $item }
  }
  close $handle
}
set failures 0
set verdicts {}
foreach session $sessions {
  set flat [load $out/$session/flat/result.txt]
  lassign [split $session _] mode corner
  foreach check {setup hold} {
    set item $mode.$corner.$check
    set wns [value $flat ${check}_wns]
    if {![string is double -strict $wns]} { error "flat summary: $session $check WNS is not a number: $wns" }
    set met [expr {$wns >= 0}]
    set listed [expr {$item in $pending}]
    set word [expr {$met ? ($listed ? "FAIL" : "ok") : ($listed ? "open" : "FAIL")}]
    if {$word eq "FAIL"} { incr failures }
    set note [expr {$met && $listed ? " (met, but signoff/pending still lists it)" : ""}]
    lappend verdicts [format "%-4s flat_timing.%-18s WNS %s ps, %s failing endpoints%s" $word $item $wns \
      [value $flat ${check}_failing] $note]
  }
}
lappend text "" {*}$verdicts "flat_timing: $failures failed"

set handle [open $out/summary.txt w]
puts $handle [join $text \n]
close $handle
puts [join $text \n]
exit [expr {$failures ? 1 : 0}]
