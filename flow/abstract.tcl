# Partition abstract and timing view

set root [file normalize [file dirname [info script]]/../..]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build/llr_port"}]
# The top can start from the clock tree's database, ahead of routing
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "final"}]
read_db $build/$source.odb
source $root/flow/platform.tcl

# Read the functional constraints without drivers
# write_timing_model would count an input's driving cell into every arc, which the top adds again.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $root/constraints/llr_port.func.sdc
set_propagated_clock [all_clocks]
if {$source eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}

# Write one timing view for the session's corner
# With several corners loaded, every view would take the slow corner's clock-to-output.
if {[llength $platform_corners] != 1} {
  error "abstract: load one corner, not $platform_corners"
}
write_timing_model -library_name llr_port_$platform_corners -cell_name llr_port $build/llr_port_$platform_corners.lib
puts "abstract: wrote llr_port_$platform_corners.lib"

# Write the mean insertion of each clock at the flops, which the top's tree allows for
source $root/flow/clock_schedule.tcl
set latency [open $build/llr_port_clock_$platform_corners.txt w]
foreach clock {core_clk pcs_clk} {
  puts $latency [format "%s %.1f" $clock [clock_schedule_mean_arrival $clock]]
}
close $latency

# Write the LEF abstract
write_abstract_lef -bloat_occupied_layers $build/llr_port.lef
puts "abstract: wrote llr_port.lef"
