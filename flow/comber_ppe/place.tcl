# comber_ppe global placement, electrical repair and detailed placement
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] top_checks.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_kit_lefs
read_lef $sensor_lef
read_lef $slice_views/ppe_slice.lef
read_kit_libs ss
read_liberty [dict get $sensor_libs ss]
set slice_timed [read_slice_view ss]
read_db $::env(STAGE_IN)
read_constraints $sdc
set_wire_parasitics
if {$slice_timed} { check_top_constrained {rst_n presetn} {scan_out\[*} }
global_connect
check_top_supplies

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The corner above the notch's west wall, where the host port's wall pins enter the spine and the
# M5 supply strap on the wall line drops a via stack to every row. In run r27 the 7 x 3.2 um above
# the corner held 55% cells (287 pins) after placement, as in r26, and 62% (324 pins) once the
# tree and its hold buffers were in, against r26's 55% (279 pins); every full detailed route of
# r27 ended with 4 or 5 M4 wires on those via stacks' landings. Cells stay out from under the
# strap for one grid unit above the notch, and global placement keeps the area 6 um either side
# of the wall at most half full (a trial placement left 4% of the 7 x 3.2 um box under cells),
# which leaves the later buffers room.
# The row just above the notch is cut at the walls and ends in fixed end caps, which both regions
# leave alone (the placement check fails on an end cap inside one).
set corner_top [expr {$notch_depth + $grid_y}]
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / 1000.0}]
create_blockage -region [list [expr {$notch_x0 - 0.6}] [expr {$notch_depth + $row_height}] [expr {$notch_x0 + 0.7}] $corner_top]
create_blockage -region [list [expr {$notch_x0 - 6.0}] [expr {$notch_depth + $row_height}] [expr {$notch_x0 + 6.0}] $corner_top] -max_density 50

# global placement
buffer_ports
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# scan_en tree
source [file join [file dirname [info script]] scan_enable_tree.tcl]
scan_enable_tree scan_en 12 48 BUFx4f_ASAP7_75t_R BUFx12f_ASAP7_75t_R

# electrical repair: long wires, slew and capacitance
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_tie_fanout -separation 5 [lindex [get_lib_pins TIELOx1_ASAP7_75t_[lindex [vt_tags] 0]/L] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins TIEHIx1_ASAP7_75t_[lindex [vt_tags] 0]/H] 0]

# setup repair
estimate_parasitics -placement
repair_timing -setup

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_top_supplies
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage $::env(STAGE_OUT)
