# Global route

set root [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set build $::env(BUILD)
source $root/flow/level.tcl
read_db $build/cts.odb
level_setup
level_constraints
set_thread_count $route_threads

# Take the tree's non-default rules off its nets
# The tree builder gives its nets double spacing. After hold repair the partition's incremental route
# then stopped on congestion (GRT-0232) and freed those nets one at a time, a full set of iterations each.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route globally
set_routing_layers -signal $route_layers -clock $route_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
pin_access
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $build/grt_congestion.rpt -verbose
puts "global_route: done"

# Repair setup on global route parasitics
# Repair moves cells, so the touched nets are routed again incrementally. Hold stays with the tree's
# repair: hold repair here added buffers around 2,400 endpoints of the partition, and the incremental
# route then stopped on congestion (GRT-0232) and did not finish in ten minutes. What hold misses
# remain after routing are mended on the routed database.
# Both ends of the incremental route allow congestion, since the end stops on any overflow (GRT-0232)
# unless the start allowed it too. A level can leave the repair to the routed database.
if {![info exists global_route_repair] || $global_route_repair} {
  estimate_parasitics -global_routing
  global_route -start_incremental -allow_congestion
  repair_design
  repair_timing -setup
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build/grt_congestion_repair.rpt
  check_placement -verbose
  puts "global_route: repaired"
}

write_db $build/grt.odb
write_guides $build/grt.guide

# Report timing on global route parasitics
estimate_parasitics -global_routing
set report $build/grt_timing.txt
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 20 \
  -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 20 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency > $build/grt_latency.txt
level_figures grt
