# comber_ppe fill, extraction and the hand-off files
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] top_checks.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_closure.tcl]
source [file join [file dirname [info script]] open.tcl]

open_top $::env(STAGE_IN) ss
# fillers of every Vt, since the placer matches each gap to its neighbours' Vt
filler_placement [concat {*}[lmap tag [vt_tags] {lmap cell $fill_cells {string cat $cell $tag}}]]
check_placement -verbose
global_connect
check_top_supplies

set build [file dirname $::env(STAGE_OUT)]
write_verilog $build/final.v
write_def $build/final.def
save_stage $::env(STAGE_OUT)

# extract_parasitics drops the router's patches from the wires, so it comes after the database is saved
# Each via cut gets the platform's resistance, which the technology LEF leaves out.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

read_constraints_after_tree $sdc
report_slack "routed, extracted, SS"
report_clock_skew -setup -digits 1
set slvt [slvt_share]
