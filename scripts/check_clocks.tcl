# Clock skew and insertion delay of a ppe_slice or comber_ppe database after its clock tree, at SS in func.
# CHECK_DB=DB openroad -exit -no_splash scripts/check_clocks.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set check_name check_clocks
source $root/scripts/check_common.tcl
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
if {![info exists ::env(ASAP7_USE_VT)]} { set ::env(ASAP7_USE_VT) "LVT RVT SLVT" }
source $root/flow/common/session.tcl

# Limits in ps for each level, from the specification. None is given there yet, so each
# item reports its figure and fails. CHECK_CLOCK_SKEW_PS and CHECK_CLOCK_INSERTION_PS can
# only tighten a limit, or stand in for a missing one in the fault runs.
set limits {
  ppe_slice  {skew {} insertion {}}
  comber_ppe {skew {} insertion {}}
}

set work $root/build/checks
if {[info exists ::env(CHECK_WORK)]} { set work $::env(CHECK_WORK) }

proc limit_of {level figure variable} {
  global limits
  set limit [dict get $limits $level $figure]
  set source "the specification"
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    if {$limit eq "" || $::env($variable) < $limit} {
      set limit $::env($variable)
      set source $variable
    }
  }
  return [list $limit $source]
}

# Late rise arrival (ps) at a clock pin, from the clock's rising edge at its source
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}

# Clock-tree insertion delay (ps) that a Liberty view gives for one of its cells, min or max
proc view_insertion {file side} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"}]
  if {![regexp $pattern $text -> value]} { error "$file gives no ${side}_clock_tree_path" }
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} { error "$file is not in ps" }
  return $value
}

set db_file [check_db_file]
if {[catch {
  read_db $db_file
  set block [ord::get_db_block]
  set level [$block getName]
  if {![dict exists $limits $level]} { error "block $level is neither ppe_slice nor comber_ppe" }
  set routing [routing_state]
  note database "$db_file, $level, $routing"

  # libraries and constraints at SS in func
  read_kit_libs ss
  if {$level eq "comber_ppe"} {
    source $root/flow/comber_ppe/settings.tcl
    set slice_view $root/$slice_views/ppe_slice_ss.lib
    if {[file pathtype $slice_views] eq "absolute"} { set slice_view $slice_views/ppe_slice_ss.lib }
    if {![file exists $slice_view]} { error "no slice view $slice_view" }
    read_liberty $root/[dict get $sensor_libs ss]
    read_liberty $slice_view
  }
  set ::env(SIGNOFF_MODE) func
  read_constraints $root/constraints/$level.sdc
  set_wire_parasitics
  set_propagated_clock [all_clocks]
  # Insertion delay and skew are physical figures, so the derates are left out.
  unset_timing_derate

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

  # Slices' registers at the top: their pin's arrival plus the view's tree, min and max
  set slice_tree {}
  if {$level eq "comber_ppe"} {
    set slice_tree [list [view_insertion $slice_view min] [view_insertion $slice_view max]]
    note slice_view [format "%s: insertion %.1f to %.1f ps" $slice_view {*}$slice_tree]
  }
  if {!$tree} { note tree "no clock tree: $widest_net drives $widest sinks" }

  # Skew and insertion delay count registers. The SRAMs and the sensor join the tree at offsets
  # of their own (the SRAMs early, for hold), so they are listed against the registers' mean.
  set registers {}
  array set macro_arrival {}
  dict for {name pins} $sinks {
    foreach pin $pins {
      set arrival [rise_arrival $pin]
      if {$arrival eq ""} { error "no $name edge arrives at [get_full_name $pin]" }
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set master [[ord::get_db] findMaster $cell]
      if {$cell eq "ppe_slice"} {
        note slice_pin [format "%s at %.1f ps" [get_full_name $pin] $arrival]
        foreach side $slice_tree side_name {min max} {
          dict lappend registers $name [list [expr {$arrival + $side}] "[get_full_name $pin]+$side_name"]
        }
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
    set figures [format "%d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, earliest %s, latest %s" \
      [llength $arrivals] $earliest $latest $mean $skew $earliest_pin $latest_pin]
    if {!$judged} {
      set reason [expr {$tree ? "needs a routed database" : "needs a clock tree"}]
      not_judged skew.$name "$reason; $parasitics: $figures"
      not_judged insertion.$name $reason
      continue
    }
    lassign [limit_of $level skew CHECK_CLOCK_SKEW_PS] skew_limit skew_source
    lassign [limit_of $level insertion CHECK_CLOCK_INSERTION_PS] insertion_limit insertion_source
    if {$skew_limit eq ""} {
      result 0 skew.$name "$figures; the specification gives no skew limit"
    } else {
      result [expr {$skew <= $skew_limit}] skew.$name [format "at most %s ps (%s); %s" $skew_limit $skew_source $figures]
    }
    if {$insertion_limit eq ""} {
      result 0 insertion.$name [format "%.1f ps at the latest register; the specification gives no insertion delay limit" $latest]
    } else {
      result [expr {$latest <= $insertion_limit}] insertion.$name \
        [format "%.1f ps at the latest register, at most %s ps (%s)" $latest $insertion_limit $insertion_source]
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
