# Sessions with several corners, for hold repair after the clock tree

proc kit_lib_files {corner} {
  set tag [corner_tag $corner]
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt [vt_tags] {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
    }
    lappend files $dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach name [sram_names] { lappend files $dir/$name.lib }
  return $files
}

# corners: list of {name extra_liberty_files}
proc read_corner_libs {corners} {
  define_corners {*}[lmap corner $corners {lindex $corner 0}]
  foreach corner $corners {
    lassign $corner name extra
    foreach file [concat [kit_lib_files $name] $extra] { read_liberty -corner $name $file }
  }
}

# The SDC counts port budgets from the mean register arrival once the tree is built.
proc read_constraints_after_tree {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
}

proc report_slack {label} {
  puts "$label:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
