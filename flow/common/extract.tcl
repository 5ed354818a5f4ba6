# Parasitics of a routed database into a SPEF, in a session of its own: extract_parasitics
# drops the router's patches from the wires, so the database is never saved after it.
source [file join [file dirname [info script]] session.tcl]

read_db $::env(STAGE_IN)
# Each via cut gets the platform's resistance, which the technology LEF leaves out.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_OUT)
