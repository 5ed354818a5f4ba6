#!/usr/bin/env tclsh
# Runs the slice's hold round (flow/ppe_slice/eco_hold.tcl) in one OpenROAD session after
# another. A session that ends with the round unfinished (a route that stopped on DRT-1231, or
# routing markers for a move round) names the next session's setting in 5_6_hold_next.txt and
# exits; this loop then starts that session. Each session ends before the next one starts: in
# run r33 the sessions waited for one another, four of them held about 12 GB each, and the
# kernel stopped the first for want of memory.
set build $env(SLICE_BUILD)
set threads [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 8}]
set next_file $build/5_6_hold_next.txt
set script [file join [file dirname [info script]] eco_hold.tcl]
foreach variable {ECO_HOLD_MOVE_ROUND ECO_HOLD_ROUTE_ATTEMPT} { unset -nocomplain env($variable) }
for {set session 0} {$session < 12} {incr session} {
  file delete $next_file
  set log $build/logs/eco_hold[expr {$session ? "_session$session" : ""}].log
  puts "eco_hold_run: session $session, log $log"
  exec openroad -exit -no_init -no_splash -threads $threads -log $log $script >@ stdout 2>@ stderr
  if {![file exists $next_file]} {
    if {![file exists $env(STAGE_OUT)]} { error "eco_hold_run: session $session ended without $env(STAGE_OUT)" }
    exit 0
  }
  set handle [open $next_file]
  lassign [read $handle] variable value
  close $handle
  if {$variable ni {ECO_HOLD_MOVE_ROUND ECO_HOLD_ROUTE_ATTEMPT}} { error "eco_hold_run: unknown setting '$variable' in $next_file" }
  set env($variable) $value
}
error "eco_hold_run: the round did not end within 12 sessions"
