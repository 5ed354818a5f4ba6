#!/usr/bin/env tclsh
# Flow stage runner: tclsh run_stage.tcl -name NAME -build DIR -inputs FILES -outputs FILES
#   [-env VARIABLES] (-script FILE.tcl | -command ARGS)

proc usage {message} {
  puts stderr "run_stage: $message"
  exit 2
}

array set option {-env {} -script {} -command {} -inputs {} -outputs {}}
foreach {key value} $argv {
  if {![info exists option($key)] && $key ni {-name -build}} { usage "unknown option $key" }
  set option($key) $value
}
foreach key {-name -build} {
  if {![info exists option($key)]} { usage "$key is required" }
}
if {($option(-script) eq "") == ($option(-command) eq "")} { usage "give one of -script and -command" }

set name $option(-name)
set build $option(-build)
set threads 8
if {[info exists env(FLOW_THREADS)]} { set threads $env(FLOW_THREADS) }
if {$threads > 8} { usage "FLOW_THREADS is $threads; the flow runs on at most 8" }

file mkdir $build/stamps $build/logs $build/reports

proc sha256 {files} {
  set sums {}
  foreach file $files {
    if {![file isfile $file]} { usage "input $file does not exist" }
    lappend sums [lindex [exec sha256sum $file] 0]
  }
  return $sums
}

# The stamp hashes the inputs' contents, the script and the named environment variables, so a
# touched but unchanged file reruns nothing and a changed setting reruns the stage.
set inputs $option(-inputs)
if {$option(-script) ne ""} { lappend inputs $option(-script) }
set lines [list "stage $name" "threads $threads" "command $option(-command)"]
foreach file $inputs sum [sha256 $inputs] { lappend lines "$sum $file" }
foreach variable [lsort $option(-env)] {
  set value [expr {[info exists env($variable)] ? $env($variable) : "(unset)"}]
  lappend lines "env $variable=$value"
}
set stamp [join $lines "\n"]
set stamp_file $build/stamps/$name.stamp

set current 1
foreach output $option(-outputs) {
  if {![file exists $output]} { set current 0 }
}
if {$current && [file exists $stamp_file]} {
  set handle [open $stamp_file]
  set old [read -nonewline $handle]
  close $handle
  if {$old eq $stamp} {
    puts "run_stage: $name is up to date"
    exit 0
  }
}

# One run of a stage at a time: a second one would write the same database.
set lock_file $build/stamps/$name.lock
if {[file exists $lock_file]} {
  set handle [open $lock_file]
  set holder [string trim [read $handle]]
  close $handle
  if {$holder ne "" && [file isdirectory /proc/$holder]} { usage "$name is already running as process $holder" }
  file delete $lock_file
}
set handle [open $lock_file {WRONLY CREAT EXCL}]
puts $handle [pid]
close $handle

# run; a script goes to openroad with the pinned thread count
file delete $stamp_file
foreach output $option(-outputs) {
  file delete $output
  file mkdir [file dirname $output]
}
set log $build/logs/$name.log
set usage_file $build/logs/$name.time
if {$option(-script) ne ""} {
  set run [list openroad -exit -no_init -no_splash -threads $threads -log $log $option(-script)]
} else {
  set run $option(-command)
}
set env(FLOW_THREADS) $threads
puts "run_stage: $name: $run"
set start [clock milliseconds]
set failed [catch {exec /usr/bin/time -v -o $usage_file {*}$run >@ stdout 2>@ stderr} message]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
file delete $lock_file

set peak_mb 0
if {[file exists $usage_file]} {
  set handle [open $usage_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {Maximum resident set size \(kbytes\): (\d+)} $line -> kbytes]} {
      set peak_mb [expr {$kbytes / 1024}]
    }
  }
  close $handle
}
set handle [open $build/reports/stages.tsv a]
puts $handle [join [list $name [format %.1f $seconds] $peak_mb [expr {$failed ? "failed" : "ok"}]] "\t"]
close $handle

if {$failed} {
  foreach output $option(-outputs) { file delete $output }
  puts stderr "run_stage: $name failed after [format %.0f $seconds] s: $message"
  exit 1
}
foreach output $option(-outputs) {
  if {![file exists $output]} {
    puts stderr "run_stage: $name did not write $output"
    exit 1
  }
}
set handle [open $stamp_file w]
puts $handle $stamp
close $handle
puts "run_stage: $name done in [format %.0f $seconds] s, peak [format %d $peak_mb] MB"
