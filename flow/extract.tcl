# Parasitics of a routed database

set root [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set build $::env(BUILD)
source $root/flow/level.tcl
read_db $::env(EXTRACT_DB)
level_setup

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [file tail $::env(EXTRACT_DB)] to [file tail $::env(EXTRACT_SPEF)]"
