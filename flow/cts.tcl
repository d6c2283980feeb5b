# Clock tree

set root [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set build $::env(BUILD)
source $root/flow/level.tcl
source $root/flow/clock_schedule.tcl
read_db $build/place.odb
level_setup
set ::scan_en_free 1
read_sdc $root/constraints/$level.func.sdc

# Add a partition's clock pins to the plan
# Each is hung ahead of the level's flops by the partition's mean insertion of that clock, so that the
# partition's flops fall in line with the top's.
set plan $latency_plan
if {[info exists partition_clock_pins]} {
  set channel [open $root/$partition_latency_file]
  set partition_latency [dict create {*}[read $channel]]
  close $channel
  foreach {pin clock} $partition_clock_pins {
    lappend plan $partition_master/$pin [expr {-[dict get $partition_latency $clock]}]
  }
}
puts "cts: schedule $plan"

# Take the scheduled pins off the clock nets
set detached [clock_schedule_detach $plan]

# Build the trees of the flops
# The tree builder and the placement estimate time clock wires with the values of the layer that the
# level routes its clock nets on, which has about a third of the resistance that the platform gives all
# layers.
set_wire_rc -clock -layer $clock_wire_layer
set tree_args {}
if {[info exists cts_buffer_distance]} {
  lappend tree_args -distance_between_buffers $cts_buffer_distance
}
set pinned {}
if {[info exists clock_trunk_ports]} {
  # Split a clock's flops into regions, each with a root at its center
  foreach {clock regions} $clock_regions {
    set made($clock) [clock_schedule_regions $clock $regions $clock_trunk_buffer]
  }

  # Run a trunk from each clock pin to its flops, or to its first region, and build the trees below
  set roots {}
  foreach port $clock_trunk_ports {
    set trunk [clock_schedule_trunk $port $clock_trunk_buffer $clock_trunk_spacing]
    if {![info exists made($port)]} {
      lappend roots $trunk
      continue
    }
    # Hang each further region's root on the trunk's stop nearest it
    foreach region $made($port) {
      set root_inst [[ord::get_db_block] findInst [lindex $region 1]]
      set root_input [$root_inst findITerm A]
      if {[$root_input getNet] eq "NULL"} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        lassign [$root_inst getLocation] root_x root_y
        set tap $trunk
        set nearest 1e12
        foreach entry $::clock_trunk_taps($port) {
          lassign $entry tap_net tap_x tap_y
          set distance [expr {abs($tap_x * $dbu - $root_x) + abs($tap_y * $dbu - $root_y)}]
          if {$distance < $nearest} {
            set nearest $distance
            set tap $tap_net
          }
        }
        $root_input connect [[ord::get_db_block] findNet $tap]
        puts "cts: region root [lindex $region 1] on $tap"
      }
      lappend roots [lindex $region 2]
    }
  }

  # Give the far partition and bank clock pins trunks of their own
  if {[info exists clock_pin_trunk_ports]} {
    lassign [clock_schedule_pin_trunks $detached $clock_pin_trunk_ports $clock_pin_trunk_masters \
      $clock_trunk_buffer $clock_trunk_spacing] detached pinned
  }
  detailed_placement
  lappend tree_args -clk_nets $roots

  # Hold the roots' drivers in place while the trees are built
  # Before building, the tree builder clones the driver of each root net whose Steiner tree has a long
  # edge, unless that driver is fixed, and hands each clone the loads past the edge. On the top (run T28)
  # it cloned three PCS trunk buffers that way; one clone drove 68 loads against the fanout limit of 32
  # with no tree below it. Fixed drivers keep every load on the root net, where the tree is built.
  set held_drivers {}
  foreach net_name $roots {
    set driver [[[ord::get_db_block] findNet $net_name] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] eq "PLACED"} {
      [$driver getInst] setPlacementStatus FIRM
      lappend held_drivers [$driver getInst]
    }
  }
  puts "cts: [llength $held_drivers] root drivers held in place"
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -balance_levels -dont_use_dummy_load {*}$tree_args
if {[info exists held_drivers]} {
  foreach inst $held_drivers {
    $inst setPlacementStatus PLACED
  }
  set clones [llength [get_cells -quiet clone_*]]
  puts "cts: $clones driver clones after the tree builder"
}
set_propagated_clock [all_clocks]

# Buffer the long wires of the trees
if {[info exists clock_max_wire]} {
  repair_clock_nets -max_wire_length $clock_max_wire
  detailed_placement
}

# Move far flops to nearer leaves
# The move follows the wire repair, which would otherwise buffer the moved flops' nets on stale parasitics
# and stop (EST-0104, run T35).
if {[info exists cts_sink_reach_um]} {
  puts "cts: [clock_schedule_near_leaves $cts_sink_reach_um $cts_sink_max_fanout] flops moved to nearer leaves"
}

# Line the regions up
if {[info exists clock_trunk_ports]} {
  foreach clock [array names made] {
    clock_schedule_balance_regions $clock $made($clock) $clock_region_tolerance_ps $clock_schedule_buffer 12
  }
}
detailed_placement
clock_schedule_estimate
report_clock_latency > $build/cts_latency_tree.txt
puts "cts: trees built"

# Time the schedule without the derates
# The clock tree check takes each arrival midway between early and late, which with the SDC's even
# derates is the delay without derate. Late arrivals put every offset 5% further out (4 ps at -80 ps).
unset_timing_derate

# Lengthen a tree that is shorter than the lead of its scheduled pins
clock_schedule_delay_roots $detached $clock_schedule_root_buffer $clock_schedule_stage_ps $pinned
detailed_placement

# Hang far flops on the pin trunks, and pad every trunk to its target
if {[info exists clock_late_flop_clocks]} {
  set late [clock_schedule_late_flops $clock_late_flop_clocks $clock_late_flop_ps $clock_schedule_reach_um \
    $clock_schedule_buffer]
  puts "cts: [llength $late] late flops hung on pin trunks"
  set pinned [concat $pinned $late]
  detailed_placement
}
clock_schedule_pad_pins $pinned $clock_schedule_root_buffer $clock_schedule_stage_ps

# Hang the scheduled pins at their offsets
set hung [clock_schedule_attach $detached $clock_schedule_buffer $clock_schedule_pin_stage_ps \
  $clock_schedule_wire_ps_per_um]
detailed_placement
for {set round 0} {$round < 3} {incr round} {
  set tried [clock_schedule_trim $hung $clock_schedule_tolerance_ps $clock_schedule_wire_ps_per_um \
    $clock_schedule_trim_buffers $clock_schedule_trim_tries]
  puts "cts: round $round of the trim, $tried scheduled pins tried"
  if {$tried == 0} break
}
detailed_placement

# Keep the schedule out of repair
foreach entry $hung {
  set_dont_touch [get_nets [lindex $entry 4]_net]
  set_dont_touch [get_cells [lindex $entry 4]]
}
foreach buffer [get_cells -quiet {clkpin_* clkpad_* clklate_*}] {
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
set hung [concat $hung $pinned]
clock_schedule_report $hung $build/cts_schedule_tree.txt

# Repair setup, then hold at both corners
# The port delays now count from the mean clock arrival at the flops.
level_constraints
unset_dont_touch [get_nets scan_en]
clock_schedule_estimate
repair_timing -setup -setup_margin $cts_setup_margin
level_repair_hold $cts_hold_margin
detailed_placement
check_placement -verbose
puts "cts: timing repaired"

write_db $build/cts.odb

# Report the schedule, the trees and timing
clock_schedule_estimate
report_clock_latency > $build/cts_latency.txt
set report $build/cts_timing.txt
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 20 \
  -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 100 -format end >> $report
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 20 -format full_clock_expanded >> $report
report_checks -corner slow -path_delay min -sort_by_slack -group_path_count 20 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
level_figures cts

# Report the schedule without the derates, as it was built
unset_timing_derate
clock_schedule_report $hung $build/cts_schedule.txt
