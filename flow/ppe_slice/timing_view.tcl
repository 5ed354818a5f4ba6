# ppe_slice Liberty timing model for one corner, in a session with only that corner loaded
source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] settings.tcl]

# The SDC leaves the ports' drivers out when SLICE_VIEW_CORNER is set. The model is written
# without derates, so that the top's own derates count once on the slice's arcs. Its arcs include
# the built tree's insertion delay, from the extracted parasitics.
set corner $::env(SLICE_VIEW_CORNER)
read_kit_libs $corner
read_db $::env(STAGE_IN)
read_spef $::env(SLICE_BUILD)/final.spef
read_constraints_after_tree $::env(SLICE_SDC)
unset_timing_derate

# The flow's mode cuts the scan ports' setup. The view keeps scan_en's setup arcs, so that the
# top's shift mode times scan_en into the slice. The chains' pins stay without them, since the
# top's functional mode cuts them at the die's scan ports.
unset_path_exceptions -setup -from [get_ports {scan_en scan_in[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]

# Slews at the slice's pins in the routed top (run r12, ps): the clock pin's from the top's tree,
# and the median of the channel inputs'. The views are written with these rather than with ideal
# edges, which moved the checks at the channel pins by about 2 ps.
set clock_slew {ss 70 tt 60 ff 50}
set input_slew {ss 67 tt 48 ff 32}
set_input_transition [dict get $clock_slew $corner] [get_ports clk]
set_input_transition [dict get $input_slew $corner] [all_inputs -no_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(STAGE_OUT)
puts "view: $::env(STAGE_OUT)"
