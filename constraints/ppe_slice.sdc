# ppe_slice constraints (ps, fF). SIGNOFF_MODE is func or shift; the flow leaves it unset,
# which times func with scan_en free, so that shift paths get hold repair too. Shift mode
# leaves scan_en free as well, so its net to every scan mux and clock gate is timed at 5 ns.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {flow func shift}} { error "ppe_slice.sdc: unknown mode $mode" }

# clk
set period [expr {$mode eq "shift" ? 5000 : 943}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {$mode eq "func"} {
  # scan_en is low in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they get 10%.
set srams [get_lib_cells {fakeram7_256x34/fakeram7_256x34 fakeram_256x64/fakeram_256x64 fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Drivers and loads. Views of the slice are written without drivers: the timing model
# would count the clock port's driver into every arc.
if {![info exists ::env(SLICE_VIEW_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# Port budgets count from the mean clock arrival at the slice's registers. In shift only the
# chains capture, so every port gets half the 5 ns period there.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  set channel_budget 2500
  set spine_budget 2500
  set control_budget 2500
  set scan_budget 2500
} else {
  set channel_budget 545
  set spine_budget 330
  set control_budget 450
  set scan_budget 450
}

# channel: the die port's 470 ps, the top's port buffer and wire (30 ps), and the top's 5% clock
# derates on the spine's tree and the slice's pin tree, which share only the clk port (45 ps)
set channel_in  [get_ports {ch_cmd_ready ch_wdata_ready ch_rdata_valid ch_rdata[*]}]
set channel_out [get_ports {ch_cmd_valid ch_cmd_data[*] ch_wdata_valid ch_wdata[*] ch_rdata_ready}]
set_input_delay  {*}$outside -max $channel_budget $channel_in
set_input_delay  {*}$outside -min 0 $channel_in
set_output_delay {*}$outside -max $channel_budget $channel_out
set_output_delay {*}$outside -min 0 $channel_out

# spine pipeline: registers beside the pair, within 75 um of the inner edge
set spine_in  [get_ports {req_valid req_op[*] req_tag[*] req_page[*] req_line[*] wd_valid wd_data[*] rd_grant}]
set spine_out [get_ports {req_credit wd_credit rd_avail rd_valid rd_data[*] rd_tag[*]}]
set_input_delay  {*}$outside -max $spine_budget $spine_in
set_input_delay  {*}$outside -min 0 $spine_in
set_output_delay {*}$outside -max $spine_budget $spine_out
set_output_delay {*}$outside -min 0 $spine_out

# register bus, status and reset: the register file and reset synchronizer at the notch, up to 260 um away
set control_in  [get_ports {rst_n cfg_valid cfg_addr[*] cfg_data[*]}]
set control_out [get_ports {stat_init_done stat_flush_done}]
set_input_delay  {*}$outside -max $control_budget $control_in
set_input_delay  {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max $control_budget $control_out
set_output_delay {*}$outside -min 0 $control_out

# scan: wired from the die's scan ports without registers
set scan_in_ports  [get_ports {scan_en scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max $scan_budget $scan_in_ports
set_input_delay  {*}$outside -min 0 $scan_in_ports
set_output_delay {*}$outside -max $scan_budget $scan_out_ports
set_output_delay {*}$outside -min 0 $scan_out_ports

# The flow repairs the scan ports' hold. Their setup is checked in shift mode at the 5 ns
# clock, the only one that scan_en and the chains switch with.
if {$mode eq "flow"} {
  set_false_path -setup -from $scan_in_ports
  set_false_path -setup -to $scan_out_ports
}
