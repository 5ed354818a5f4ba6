# comber_ppe fill, extraction and the hand-off files
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] top_checks.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_closure.tcl]
source [file join [file dirname [info script]] open.tcl]

open_top $::env(STAGE_IN) ss
filler_placement [lmap cell $fill_cells {string cat $cell [lindex [vt_tags] 0]}]
check_placement -verbose
global_connect
check_top_supplies

set build [file dirname $::env(STAGE_OUT)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build/final.spef

read_constraints_after_tree $sdc
report_slack "routed, extracted, SS"
report_clock_skew -setup -digits 1
set slvt [slvt_share]

write_verilog $build/final.v
write_def $build/final.def
save_stage $::env(STAGE_OUT)
