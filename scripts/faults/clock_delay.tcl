# Bad input: the clock buffers between the latest register and its clock gate (at most four)
# swapped for their RVT twins, which makes skew. Nets and routes stay as they are. Buffers above
# the gate are left alone, because at the top they include the series delay that every spine
# register shares, and slowing those moves the mean, not the skew.
set root [file normalize [file join [file dirname [info script]] .. ..]]
if {![info exists ::env(ASAP7_USE_VT)]} { set ::env(ASAP7_USE_VT) "LVT RVT SLVT" }
source $root/flow/common/session.tcl
read_kit_libs ss
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set level [$block getName]
if {$level eq "comber_ppe"} {
  source $root/flow/comber_ppe/settings.tcl
  if {[file pathtype $slice_views] ne "absolute"} { set slice_views $root/$slice_views }
  read_liberty $root/[dict get $sensor_libs ss]
  read_liberty $slice_views/ppe_slice_ss.lib
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints $root/constraints/$level.sdc
set spef [file join [file dirname $::env(FAULT_IN)] final.spef]
if {[file tail $::env(FAULT_IN)] eq "final.odb" && [file exists $spef]} { read_spef $spef } else { estimate_parasitics -placement }
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# the latest flop on clk
set latest ""
set latest_arrival -1e30
foreach pin [all_registers -clock clk -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {$master ne "NULL" && [$master isBlock]} continue
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} continue
  if {[$path arrival] > $latest_arrival} {
    set latest_arrival [$path arrival]
    set latest [get_cells -of_objects $pin]
  }
}
if {$latest eq ""} { error "no register on clk has an arrival" }

# The RVT twin has the same footprint and pins, so the routed wires still meet them.
proc slow_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base]} { error "[$inst getName] ($name) has no faster Vt to leave" }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL"} { error "no RVT twin of $name" }
  return $twin
}

set register [sta::sta_to_db_inst $latest]
set latest [$register getName]
set net [[$register findITerm CLK] getNet]
set swapped {}
while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength $swapped] < 4} {
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL"} break
  set cell [[$driver getMaster] getName]
  if {![string match BUF* $cell]} break
  if {![$driver swapMaster [slow_twin $driver]]} { error "[$driver getName] cannot take its RVT twin" }
  lappend swapped "[$driver getName] ($cell)"
  set net [[$driver findITerm A] getNet]
}
if {![llength $swapped]} { error "no clock buffer between $latest and its clock gate" }
puts [format "above %s (%.1f ps): %s swapped for RVT" $latest [expr {$latest_arrival * 1e12}] [join $swapped {, }]]
write_db $::env(FAULT_OUT)
