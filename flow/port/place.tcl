# Partition placement

set root [file normalize [file dirname [info script]]/../..]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build/llr_port"}]
read_db $build/stitch.odb
source $root/flow/platform.tcl
source $root/flow/settings/llr_port.tcl

# Read the flow constraints
set ::scan_en_free 1
read_sdc $root/constraints/llr_port.func.sdc

# Time the SRAM clock pins at their planned latencies
# The clocks stay ideal until the tree is built, so the schedule is given as pin latencies.
foreach {pin latency} $latency_plan {
  lassign [split $pin /] master_name pin_name
  foreach inst [get_cells -filter "ref_name == $master_name" *] {
    set_clock_latency $latency [get_pins [get_full_name $inst]/$pin_name]
  }
}

# Release the scan enable, which global placement left unbuffered
unset_dont_touch [get_nets scan_en]

# Buffer the ports, and repair slew, capacitance and fanout
# A buffer at every port keeps the abstract's pin capacitance and drive independent of the inside.
estimate_parasitics -placement
buffer_ports
repair_design
puts "place: design repaired"

# Legalize
detailed_placement
optimize_mirroring
puts "place: detailed placement done"

# Repair setup on the legal placement, and legalize again
# Hold waits for the clock tree, because the clocks are still ideal here.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose
puts "place: timing repaired"

write_db $build/place.odb

# Report timing at the slow corner, and hold at the fast one
estimate_parasitics -placement
set report $build/place_timing.txt
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 20 \
  -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 200 -format end >> $report
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 20 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# Record the figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set figures [open $build/place.txt w]
puts $figures [format "wns_ps %.1f" [sta::time_sta_ui $wns]]
puts $figures [format "tns_ps %.1f" [sta::time_sta_ui $tns]]
puts $figures [format "hold_fast_ps %.1f" [sta::time_sta_ui $hold]]
puts $figures "cells $cells"
puts $figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $figures
puts "place: [string map {\n {, }} [string trim [read [open $build/place.txt]]]]"
