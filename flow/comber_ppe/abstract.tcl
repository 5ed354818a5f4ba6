# comber_ppe abstract LEF for the chip: outline, pins and supply pins, every routing layer blocked
source [file join [file dirname [info script]] .. common session.tcl]

read_db $::env(STAGE_IN)
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)
puts "abstract: $::env(STAGE_OUT)"
