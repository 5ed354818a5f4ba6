# Netlist and scan chain table of one level, written from its database for the shift simulation
source [file join [file dirname [info script]] chains.tcl]

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_DIR)
file mkdir $out

# Taps, fillers, decaps and any diodes drive nothing and have no Liberty function, so they stay out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT}} { incr outputs }
    }
    if {$outputs == 0} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/netlist.v

# A hardened slice is passed through by the chains that its own run traced.
set slice_chains {}
if {[info exists ::env(SCAN_SLICE_CHAINS)] && $::env(SCAN_SLICE_CHAINS) ne ""} {
  dict set slice_chains ppe_slice [read_slice_chains $::env(SCAN_SLICE_CHAINS)]
}
write_chain_table $block $out/chains.txt $slice_chains
