# comber_ppe: the last timing round on the routed top, after every stage that routes. The clock
# trims of clock_balance.tcl and a setup repair both swap Vt flavours only: the kit's flavours of
# a cell share its outline, pins and routing-layer shapes, so every route stays and no net is
# routed again. In run r28 the clean-up's retry routed every net after the last repair and took
# the +5.1 ps that the ECO rounds had left at a register-file word's clock gate to -2.0 ps.
# The stage stops on a swap that moved a cell or changed a shape, or that took hold at FF below
# the floor (eco_vt_floor) and below where it was. The slacks and clock figures go to reports/5_8_vt_slack.txt.
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_closure.tcl]
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] .. common clock_tree.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

open_top $::env(STAGE_IN) {ss ff}
# as in the ECO rounds: the extraction before and after the constraints
foreach corner {ss ff} { read_spef -corner $corner $::env(STAGE_SPEF) }
read_constraints_after_tree $sdc
foreach corner {ss ff} { read_spef -corner $corner $::env(STAGE_SPEF) }
sensor_hold_in_ff_only
pin_hold_uncertainty [get_pins u_slice*/clk] $slice_pin_hold_uncertainty
# the resizer wants wire figures even where every net has its extraction (RSZ-0089)
set_wire_parasitics
set_top_layers

proc worst {kind corner} {
  return [sta::worst_slack -$kind -corner $corner]
}

# every cell's master, place and orientation, and each master's outline and pin shapes
proc vt_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # the flavours differ only in their implant layers' obstructions
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [list OBS [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

set setup_before [worst max ss]
set hold_before [worst min ff]
puts [format "eco_vt: routed, before the swaps: setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]
report_checks -path_delay max -corner ss -digits 1

set before [vt_snapshot]
# With CLOCK_TREE=1.2 the global router's incremental mode is opened before the swaps. Without
# it, a cell swap in r33's top crashed OpenROAD (signal 11 in grt::GlobalRouter::addDirtyNet,
# called from dbInst::swapMaster), at the clock trims' second swap at 8 threads and at the setup
# repair's first at 4. The mode is not closed: in r34 its close (global_route -end_incremental)
# took the routes off the 17 nets of the swapped cells, and the sign-off found them open. A Vt
# swap keeps every pin shape (checked below), so the routes stay as they are, and every net that
# had a route must still have one when the stage saves. Release 1.1's stage (r31) made no swap
# that crashed, and stays as it was.
set incremental [expr {$clock_tree eq "1.2"}]
set routed_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { lappend routed_nets [$net getName] }
}
if {$incremental} { global_route -start_incremental }

# clock trims, each kept only while hold at FF and setup at SS stay at least where they were
# or at the floor
set hold_floor [expr {min($eco_vt_floor, $hold_before)}]
set setup_floor [expr {min($eco_vt_floor, $setup_before)}]
proc slack_holds {} {
  expr {[worst min ff] >= $::hold_floor - 0.05 && [worst max ss] >= $::setup_floor - 0.05}
}
set insertion [clock_view_figure $slice_views/ppe_slice_ss.clock mean_register_arrival_ps]
set clock_figures [trim_clock_tree {u_slice0 u_slice1 u_slice2 u_slice3} $insertion $clock_window_target slack_holds]
puts [format "eco_vt: after the clock trims: setup %.1f ps at SS, hold %.1f ps at FF" [worst max ss] [worst min ff]]

set trimmed [vt_snapshot]
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -repair_tns 100 -max_passes 5 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

# The setup repair does not watch hold. Where it took hold at FF below the floor, its swaps are
# undone and the trims stay.
if {[worst min ff] < $hold_floor - 0.05} {
  set undone 0
  dict for {name now} [vt_snapshot] {
    set was [lindex [dict get $trimmed $name] 0]
    if {[lindex $now 0] eq $was} continue
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $was]
    incr undone
  }
  puts [format "eco_vt: the setup repair took hold at FF below %.1f ps; its %d swaps are undone" $hold_floor $undone]
}
set after [vt_snapshot]
set unrouted {}
foreach name $routed_nets {
  if {[[[ord::get_db_block] findNet $name] getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted] > 0} {
  error "eco_vt: [llength $unrouted] nets lost their routes in the stage: [lrange $unrouted 0 9]"
}

set db [ord::get_db]
set swapped 0
dict for {name now} $after {
  if {![dict exists $before $name]} { error "eco_vt: the repair added $name" }
  set was [dict get $before $name]
  if {$was eq $now} continue
  if {[lrange $was 1 end] ne [lrange $now 1 end]} { error "eco_vt: $name moved" }
  set old [lindex $was 0]
  set new [lindex $now 0]
  regsub {_(L|R|SL)$} $old "" old_family
  regsub {_(L|R|SL)$} $new "" new_family
  if {$old_family ne $new_family} { error "eco_vt: $name went from $old to $new, not a Vt swap" }
  if {[master_shapes [$db findMaster $old]] ne [master_shapes [$db findMaster $new]]} {
    error "eco_vt: $new does not have the outline and pin shapes of $old"
  }
  puts "eco_vt: $name $old -> $new"
  incr swapped
}
if {[dict size $after] != [dict size $before]} { error "eco_vt: the repair removed cells" }

set setup_after [worst max ss]
set hold_after [worst min ff]
puts [format "eco_vt: %d cells swapped; setup %.1f ps at SS (before %.1f), hold %.1f ps at FF (before %.1f)" \
  $swapped $setup_after $setup_before $hold_after $hold_before]
report_checks -path_delay max -corner ss -digits 1
if {$hold_after < $eco_vt_floor && $hold_after < $hold_before} {
  error [format "eco_vt: the swaps took the hold slack at FF from %.1f to %.1f ps" $hold_before $hold_after]
}
set slvt [slvt_share]

set reports [file dirname $::env(STAGE_OUT)]/reports
set handle [open $reports/5_8_vt_slack.txt w]
puts $handle "# written by flow/comber_ppe/eco_vt.tcl on the routed top, its extraction and the SDC of the tree"
puts $handle [format "setup_ss_before_ps %.1f" $setup_before]
puts $handle [format "hold_ff_before_ps %.1f" $hold_before]
puts $handle "cells_swapped $swapped"
puts $handle [format "spine_mean_ps %.1f" [dict get $clock_figures mean]]
puts $handle [format "spine_early_ps %.1f" [dict get $clock_figures early]]
puts $handle [format "spine_late_ps %.1f" [dict get $clock_figures late]]
puts $handle "slice_leads_ps [join [lmap lead [dict get $clock_figures leads] {format %.1f $lead}]]"
puts $handle [format "setup_ss_ps %.1f" $setup_after]
puts $handle [format "hold_ff_ps %.1f" $hold_after]
close $handle
global_connect
save_stage $::env(STAGE_OUT)
