# Final database, netlist and parasitics

set root [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set build $::env(BUILD)
source $root/flow/level.tcl
read_db $build/eco.odb
level_setup

# Tie the supplies of the cells kept from repair
# global_connect passes over a cell marked dont_touch, which the tree stage gives the scheduled pins'
# buffers, so their supply pins stayed on no net (run P15). The mark is lifted for the moment.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "final: supplies tied on [llength $kept] cells kept from repair"

# Check the routed layout
check_placement
if {![design_is_routed]} {
  error "final: the design has unrouted nets"
}
check_antennas -report_file $build/final_antennas.txt

write_db $build/final.odb

# Write the netlist without fill and decaps
# write_verilog -remove_cells matches only cells with a timing view, which fill and decaps lack, so they
# are deleted from the session's copy of the database after it is written.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $build/final.v

# Extract parasitics and time the routed layout
level_constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
level_read_spef $build/final.spef
set report $build/final_timing.txt
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 20 \
  -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 20 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
level_figures final
