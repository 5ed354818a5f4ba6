# Clock skew and insertion delay of a ppe_slice or comber_ppe database after its clock tree, at SS in func.
# CHECK_DB=DB openroad -exit -no_splash scripts/check_clocks.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set check_name check_clocks
source $root/scripts/check_common.tcl
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
if {![info exists ::env(ASAP7_USE_VT)]} { set ::env(ASAP7_USE_VT) "LVT RVT SLVT" }
source $root/flow/common/session.tcl

# Budgets from the specification (Clocking, clock budgets), as fractions of each clock's period:
# every register of a level within 5% of the period of the level's mean, so skew at most 10%.
# The slice's mean may be at most 480 ps behind its pin. At the top, the spine's mean and the
# slices' pin arrival together carry at most 900 ps of tree (5% of it is the 45 ps of derate that
# the channel budget holds), and each slice's registers' mean lies within 14 ps of the spine's.
# The CHECK_CLOCK_*_PS variables can only tighten a budget; the fault runs use them.
set window_share 0.05
set slice_insertion_budget 480.0
set derated_tree_budget 900.0
set balance_budget 14.0

set work $root/build/checks
if {[info exists ::env(CHECK_WORK)]} { set work $::env(CHECK_WORK) }

proc limit_of {limit variable} {
  set source "the specification"
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    if {$limit eq "" || $::env($variable) < $limit} {
      set limit $::env($variable)
      set source $variable
    }
  }
  return [list $limit $source]
}

# Arrival (ps) of a clock's rising edge at a clock pin, the mean of early and late arrival with the
# SDC's derates, as the constraints count the port budgets' reference
proc rise_arrival {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  # The sensor's clock pin sees only sensor_clk, generated from clk behind its gate.
  if {![dict exists $found $clock] && [dict size $found] == 1} { set clock [lindex [dict keys $found] 0] }
  if {![dict exists $found $clock]} { return "" }
  set corners [dict get $found $clock]
  if {[dict size $corners] != 1} { error "expected one corner, got [dict keys $corners]" }
  return [expr {[lindex [dict values $corners] 0] * 1e12}]
}

# A figure of the slice's clock view, in ps
proc clock_view_figure {file key} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found [regexp -all -inline -line "^$key (\\S+)\$" $text]
  if {[llength $found] != 2 || ![string is double -strict [lindex $found 1]]} { error "$file gives no single figure $key" }
  return [lindex $found 1]
}

set db_file [check_db_file]
if {[catch {
  read_db $db_file
  set block [ord::get_db_block]
  set level [$block getName]
  if {$level ni {ppe_slice comber_ppe}} { error "block $level is neither ppe_slice nor comber_ppe" }
  set routing [routing_state]
  note database "$db_file, $level, $routing"

  # libraries and constraints at SS in func
  read_kit_libs ss
  if {$level eq "comber_ppe"} {
    source $root/flow/comber_ppe/settings.tcl
    if {[file pathtype $slice_views] ne "absolute"} { set slice_views $root/$slice_views }
    set slice_view $slice_views/ppe_slice_ss.lib
    set slice_clock_view $slice_views/ppe_slice_ss.clock
    foreach file [list $slice_view $slice_clock_view] { if {![file exists $file]} { error "no slice view $file" } }
    read_liberty $root/[dict get $sensor_libs ss]
    read_liberty $slice_view
  }
  # The slice is measured as its views are written: no driver at the pins, and the clock pin
  # driven with the top's slew at SS (70 ps, flow/ppe_slice/timing_view.tcl).
  set ::env(SIGNOFF_MODE) func
  if {$level eq "ppe_slice"} { set ::env(SLICE_VIEW_CORNER) ss }
  read_constraints $root/constraints/$level.sdc
  if {$level eq "ppe_slice"} { set_input_transition 70 [get_ports clk] }
  set_wire_parasitics
  set_propagated_clock [all_clocks]

  # Register clock pins by clock: flops, SRAMs, the sensor and, at the top, the slices' clock pins.
  # Clock gates are part of the tree.
  set sinks {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $name -clock_pins] {
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      dict lappend sinks $name $pin
    }
  }
  if {![dict size $sinks]} { error "no clock reaches a register" }

  # A tree is built when no clock net drives more than 100 sinks.
  set widest 0
  set widest_net ""
  set loads {}
  dict for {name pins} $sinks {
    foreach pin $pins {
      set net [get_nets -of_objects $pin]
      if {$net eq ""} continue
      dict incr loads [get_full_name $net]
    }
  }
  dict for {net count} $loads {
    if {$count > $widest} {
      set widest $count
      set widest_net $net
    }
  }
  set tree [expr {$widest <= 100}]

  # parasitics: the SPEF beside a final database, else extraction from its wires
  set spef [file join [file dirname $db_file] final_ss.spef]
  if {![file exists $spef]} { set spef [file join [file dirname $db_file] final.spef] }
  if {[file tail $db_file] eq "final.odb" && [file exists $spef]} {
    # The finish stage writes the SPEF a little before the database, in the same session.
    if {[file mtime $spef] < [file mtime $db_file] - 600} { error "$spef is older than $db_file" }
    read_spef $spef
    set parasitics "SPEF $spef"
  } elseif {$routing eq "detailed"} {
    file mkdir $work
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    set extracted [file join $work [file rootname [file tail $db_file]]_${level}_ss.spef]
    write_spef $extracted
    read_spef $extracted
    set parasitics "extracted from the detailed routing ($extracted)"
  } elseif {$routing eq "global"} {
    if {![grt::have_routes]} { error "the global routes of $db_file did not load" }
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routing"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  note parasitics $parasitics
  sta::find_timing_cmd 1

  # Slices' registers at the top: their pin's arrival plus the mean of the slice's clock view
  set slice_mean ""
  if {$level eq "comber_ppe"} {
    set slice_mean [clock_view_figure $slice_clock_view mean_register_arrival_ps]
    note slice_view [format "%s: registers' mean %.1f ps behind the pin" $slice_clock_view $slice_mean]
  }
  if {!$tree} { note tree "no clock tree: $widest_net drives $widest sinks" }

  # Skew, window and insertion count flops. The SRAMs and the sensor join the tree at offsets of
  # their own (the SRAMs early, for hold), so they are listed against the registers' mean.
  set registers {}
  set slice_pins {}
  array set macro_arrival {}
  dict for {name pins} $sinks {
    foreach pin $pins {
      set arrival [rise_arrival $pin $name]
      if {$arrival eq ""} { error "no $name edge arrives at [get_full_name $pin]" }
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set master [[ord::get_db] findMaster $cell]
      if {$cell eq "ppe_slice"} {
        dict set slice_pins [get_full_name $pin] $arrival
      } elseif {$master ne "NULL" && [$master isBlock]} {
        set macro_arrival([get_full_name $pin]) $arrival
        lappend macro_clocks([get_full_name $pin]) $name
      } else {
        dict lappend registers $name [list $arrival [get_full_name $pin]]
      }
    }
  }

  set judged [expr {$tree && $routing ne "placed"}]
  set means {}
  dict for {name arrivals} $registers {
    set sorted [lsort -real -index 0 $arrivals]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
    dict set means $name $mean
    set skew [expr {$latest - $earliest}]
    set offset [expr {max($mean - $earliest, $latest - $mean)}]
    set figures [format "%d registers, insertion %.1f to %.1f ps (mean %.1f ps), skew %.1f ps, window %.1f ps about the mean, earliest %s, latest %s" \
      [llength $arrivals] $earliest $latest $mean $skew $offset $earliest_pin $latest_pin]
    if {!$judged} {
      set reason [expr {$tree ? "needs a routed database" : "needs a clock tree"}]
      not_judged skew.$name "$reason; $parasitics: $figures"
      not_judged window.$name $reason
      not_judged insertion.$name $reason
      continue
    }
    set period [get_property [get_clocks $name] period]
    lassign [limit_of [expr {2 * $window_share * $period}] CHECK_CLOCK_SKEW_PS] skew_limit skew_source
    result [expr {$skew <= $skew_limit}] skew.$name [format "at most %.1f ps (%s); %s" $skew_limit $skew_source $figures]
    lassign [limit_of [expr {$window_share * $period}] CHECK_CLOCK_WINDOW_PS] window_limit window_source
    result [expr {$offset <= $window_limit}] window.$name \
      [format "every register within %.1f ps of the mean (%s); %.1f ps before it at the earliest, %.1f ps after it at the latest" \
        $window_limit $window_source [expr {$mean - $earliest}] [expr {$latest - $mean}]]
    if {$name ne "clk"} continue

    # insertion: the slice's mean behind its pin; at the top, the spine's mean and the slices' pins
    if {$level eq "ppe_slice"} {
      lassign [limit_of $slice_insertion_budget CHECK_CLOCK_INSERTION_PS] insertion_limit insertion_source
      result [expr {$mean <= $insertion_limit}] insertion.$name \
        [format "registers' mean %.1f ps behind the clock pin, at most %.1f ps (%s)" $mean $insertion_limit $insertion_source]
      continue
    }
    if {![dict size $slice_pins]} { error "no slice clock pin on clk" }
    set latest_pin [tcl::mathfunc::max {*}[dict values $slice_pins]]
    lassign [limit_of [expr {$derated_tree_budget - $latest_pin}] CHECK_CLOCK_INSERTION_PS] insertion_limit insertion_source
    result [expr {$mean <= $insertion_limit}] insertion.$name \
      [format "spine registers' mean %.1f ps, at most %.1f ps (%s: %.0f ps less the latest slice pin, %.1f ps)" \
        $mean $insertion_limit $insertion_source $derated_tree_budget $latest_pin]
    lassign [limit_of $balance_budget CHECK_CLOCK_BALANCE_PS] balance_limit balance_source
    dict for {pin arrival} $slice_pins {
      set slice [lindex [split $pin /] 0]
      set lead [expr {$arrival + $slice_mean - $mean}]
      result [expr {abs($lead) <= $balance_limit}] balance.$slice \
        [format "registers' mean at %.1f ps (pin %.1f + %.1f), %+.1f ps from the spine's, at most %.1f ps either way (%s)" \
          [expr {$arrival + $slice_mean}] $arrival $slice_mean $lead $balance_limit $balance_source]
    }
  }

  # macro clock pins against the core clock's register mean
  foreach pin [lsort [array names macro_arrival]] {
    set arrival $macro_arrival($pin)
    set text [format "%s (%s) at %.1f ps" $pin [join $macro_clocks($pin) {, }] $arrival]
    if {[dict exists $means clk]} { append text [format ", %+.1f ps from the registers' mean" [expr {$arrival - [dict get $means clk]}]] }
    note macro $text
  }
} message]} { abort $message }

finish
