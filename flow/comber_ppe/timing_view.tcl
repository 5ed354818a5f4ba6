# comber_ppe Liberty timing model for one corner, in a session with only that corner loaded
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

set corner $::env(TOP_VIEW_CORNER)
read_kit_libs $corner
read_liberty [dict get $sensor_libs $corner]
read_liberty $slice_views/ppe_slice_$corner.lib
read_db $::env(STAGE_IN)
read_spef [file dirname $::env(STAGE_IN)]/final.spef
read_constraints_after_tree $sdc
unset_timing_derate

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(STAGE_OUT)
puts "view: $::env(STAGE_OUT)"
