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
set_routing_layers -signal $route_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
pin_access
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $build/grt_congestion.rpt -verbose
puts "global_route: done"

# Repair setup and slew on global route parasitics
# The repair reads the global route's parasitics from a SPEF over placement estimates, so that it
# estimates only the nets that it changes, and the incremental route takes them all at its end. With the
# global route itself as the source, every buffer routed the changed nets again and rechecked the whole
# grid's overflow, and the top's repair sat for over two hours (T15, T16).
# A changed net is timed on placement estimates until it is routed again, and these read the top's long
# links far shorter than their routes (-75.6 ps against -160.1 ps over the whole top in run T21). The
# repair therefore runs in rounds, each on the route that the last one left, and keeps the buffers on
# long wires: in T21 one round removed 20 buffers and ended at -19.5 ps on its estimates, and the global
# route then read -166.5 ps.
# Hold is repaired here only where the level's settings give a margin for it, in the last round.
# Both ends of the incremental route allow congestion, since the end stops on any overflow (GRT-0232)
# unless the start allowed it too.
for {set round 1} {$round <= $global_route_repair_rounds} {incr round} {
  global_route -start_incremental -allow_congestion -congestion_iterations $route_congestion_iterations
  estimate_parasitics -global_routing -spef_file $build/grt_repair.spef
  set setup_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "global_route: round %d starts at %.1f ps" $round $setup_ps]
  if {$setup_ps >= 0 && $round > 1} {
    global_route -end_incremental -allow_congestion
    break
  }
  estimate_parasitics -placement
  foreach corner $platform_corners {
    read_spef -corner $corner $build/grt_repair_$corner.spef
  }
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  repair_timing -setup -skip_buffer_removal
  # Repair setup again after hold, since a hold cell can land ahead of a large load on a setup path
  # (P58: an HB4xp67 before 5.3 fF took 188 ps at SS on a configuration response path, -90.8 ps)
  if {[info exists global_route_hold_margin] && $round == $global_route_repair_rounds} {
    level_repair_hold $global_route_hold_margin
    repair_timing -setup -skip_buffer_removal
  }
  # Widen the search where the packed replay FIFO leaves no site within the default reach
  if {[catch {detailed_placement -incremental} message]} {
    puts "global_route: $message, legalizing again with a wider search"
    detailed_placement -incremental -max_displacement {1000 200}
  }
  global_route -end_incremental -allow_congestion -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $build/grt_congestion_repair.rpt
  check_placement -verbose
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
