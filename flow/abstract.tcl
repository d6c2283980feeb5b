# Abstract and timing view

set root [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set build $::env(BUILD)
source $root/flow/level.tcl
source $root/flow/clock_schedule.tcl

# The top can start from the clock tree's database, ahead of routing
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "final"}]
read_db $build/$source.odb
level_setup
if {[llength $platform_corners] != 1} {
  error "abstract: load one corner, not $platform_corners"
}

# Read the functional constraints without drivers
# write_timing_model would count an input's driving cell into every arc, which the level above adds
# again.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $root/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
if {$source eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}

# Write one timing view for the session's corner
# With several corners loaded, every view would take the slow corner's clock-to-output.
write_timing_model -library_name ${level}_$platform_corners -cell_name $level $build/${level}_$platform_corners.lib
puts "abstract: wrote ${level}_$platform_corners.lib"

# Write the mean insertion of each clock at the flops, which the level above allows for
set latency [open $build/${level}_clock_$platform_corners.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $latency [format "%s %.1f" $name [clock_schedule_mean_arrival $name]]
}
close $latency

# Write the LEF abstract
write_abstract_lef -bloat_occupied_layers $build/$level.lef
puts "abstract: wrote $level.lef"
