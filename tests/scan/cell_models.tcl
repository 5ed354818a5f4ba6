# Simulation models of the kit's standard cells from their Liberty functions (yosys -c)
set out $::env(SCAN_MODELS)
file mkdir [file dirname $out]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The ICGs' Liberty holds only a statetable, so they are skipped here and wrapped around
# scan_clock_gate below.
set seq_libs {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    yosys read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib.gz
  }
  lappend seq_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  yosys read_liberty -ignore_miss_func [lindex $seq_libs end]
}
# Shared terms and the flops' unused inverted state go, to cut the events per cell.
yosys opt_merge
yosys opt_clean -purge
yosys write_verilog -noattr $out.body

# clock gates
set gates {}
foreach path $seq_libs {
  set file [open $path]
  set text [read $file]
  close $file
  lappend gates {*}[regexp -all -inline {cell \((ICG[A-Za-z0-9_]+)\)} $text]
}
set file [open $out w]
puts $file "`timescale 1ns/1ps"
set count 0
foreach {match name} $gates {
  puts $file "module $name (input ENA, input SE, input CLK, output GCLK);"
  puts $file "  scan_clock_gate gate (.ENA(ENA), .SE(SE), .CLK(CLK), .GCLK(GCLK));"
  puts $file "endmodule"
  incr count
}
if {$count == 0} { error "no ICG cell found in $seq_libs" }
set body [open $out.body]
puts $file [read $body]
close $body
close $file
file delete $out.body
puts "cell models: $count clock gates wrapped, $out written"
