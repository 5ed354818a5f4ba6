# ppe_slice fill, extraction and the hand-off files
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_closure.tcl]

read_kit_libs ss
read_db $::env(STAGE_IN)

filler_placement [lmap cell $fill_cells {string cat $cell [lindex [vt_tags] 0]}]
check_placement -verbose
global_connect
check_supplies

set build $::env(SLICE_BUILD)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build/final.spef

read_constraints_after_tree $::env(SLICE_SDC)
report_slack "routed, extracted, SS"
report_clock_skew -setup -digits 1
set slvt [slvt_share]

write_verilog $build/final.v
write_def $build/final.def
save_stage $::env(STAGE_OUT)
