# Comber-PPE top level constraints (ps, fF)
#
# SIGNOFF_MODE selects func or shift. The implementation flow reads this file
# with no mode set: functional clocks, with scan_en left free so that shift
# paths are repaired as well. Shift mode leaves scan_en free too, so that its
# net to every scan multiplexer and clock gate is timed at the 5 ns clock.

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "comber_ppe.sdc: unknown mode $mode"
}

# clk
if {$mode eq "shift"} {
  set core_period 5000
} else {
  set core_period 943
}
create_clock -name clk -period $core_period [get_ports clk]

# sensor_clk
# The sensor's clock gate passes one clk pulse in sixteen. It is found by
# walking back from the sensor's clock pin through any clock buffers, so the
# name that synthesis gives it does not matter. Shift mode gives the sensor
# clk itself, the fastest that it runs with scan_en high.
set sensor_clock_pin [get_pins u_sensor/clk]
for {set step 0} {$step < 20} {incr step} {
  set driver [get_pins -of_objects [get_nets -of_objects $sensor_clock_pin] -filter "direction == output"]
  if {[llength $driver] != 1} { error "comber_ppe.sdc: no single driver ahead of [get_full_name $sensor_clock_pin]" }
  set cell [get_cells -of_objects $driver]
  if {[string match ICG* [get_property $cell ref_name]]} break
  set sensor_clock_pin [get_pins -of_objects $cell -filter "direction == input"]
}
if {![string match ICG* [get_property $cell ref_name]]} {
  error "comber_ppe.sdc: no clock gate ahead of u_sensor/clk"
}
if {$mode ne "shift"} {
  create_generated_clock -name sensor_clk -source [get_ports clk] -divide_by 16 $driver
}

# pclk
if {$mode eq "shift"} {
  set apb_period 5000
} else {
  set apb_period 10000
}
create_clock -name pclk -period $apb_period [get_ports pclk]

# every clock
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAMs inside the slices have a typical view only. They are present
# when the engine is timed flat, and the top sees the slices by their own views.
set typical_only [get_lib_cells -quiet */fakeram*]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# test mode
if {$mode eq "func"} {
  # functional mode keeps scan shift off everywhere
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set reset_ports [get_ports {rst_n presetn}]
# Views of the engine are written without drivers: the timing model would count the clock
# port's driver into every arc.
if {![info exists ::env(TOP_VIEW_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ports by interface, against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

proc port_delays {clock budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $budget $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

if {$mode eq "shift"} {
  set host_budget 1000
  set channel_budget 1000
  set throttle_budget 1000
  set apb_budget 1000
} else {
  set host_budget 330
  set channel_budget 470
  set throttle_budget 380
  set apb_budget 4500
}
set scan_budget [expr {round(0.2 * $core_period)}]

# host port
port_delays $core $host_budget \
  [get_ports host_* -filter "direction == input"] \
  [get_ports host_* -filter "direction == output"]

# channel ports
port_delays $core $channel_budget \
  [get_ports ch* -filter "direction == input"] \
  [get_ports ch* -filter "direction == output"]

# throttle
port_delays $core $throttle_budget {} [get_ports throttle]

# APB
port_delays $apb $apb_budget \
  [get_ports apb_* -filter "direction == input"] \
  [get_ports apb_* -filter "direction == output"]

# scan: bit 18 is the spine's pclk chain, every other bit is on clk
set scan_core_in [get_ports {scan_in[*]} -filter "name != scan_in\[18\]"]
set scan_core_out [get_ports {scan_out[*]} -filter "name != scan_out\[18\]"]
if {$mode ne "func"} {
  lappend scan_core_in [get_ports scan_en]
}
port_delays $core $scan_budget $scan_core_in $scan_core_out
port_delays $apb $scan_budget [get_ports {scan_in[18]}] [get_ports {scan_out[18]}]
if {$mode eq "func"} {
  # Scan data moves only in shift mode, which times these ports.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
} elseif {$mode eq "flow"} {
  # The flow repairs the hold of scan_en and the chains. Their setup is checked in shift
  # mode at the 5 ns clock, the only one that they switch with.
  set_false_path -setup -from [get_ports {scan_in* scan_en}]
  set_false_path -setup -to [get_ports scan_out*]
}

# resets
# Both resets are asserted asynchronously and released through their own
# synchronizers, so only the assertion path is bounded and removal is not checked.
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# clk and pclk crossings
# The register handshake holds its data steady until the far side has seen
# the synchronized request, so one core period bounds every path across.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same handshake has no hold relation between the two clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
