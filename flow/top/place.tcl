# Top placement

source flow/top/common.tcl

# read the stitched database and the constraints
require_file $build_dir/stitch.odb
read_db $build_dir/stitch.odb
source flow/platform.tcl
read_partition_views
require_file $sdc_file
set ::scan_en_free 1
read_sdc $sdc_file
set block [ord::get_db_block]

# buffer the ports, repair and legalize
# A buffer at every port that switches: most of the top's ports run straight to a partition's pin
# (run T28: 1,400 outputs driven by a partition's pin and 19 inputs that reach one with nothing
# between), which leaves the port's load and drive to the partition. buffer_ports leaves the clock
# ports to the tree.
# test_mode is held at 0 by case analysis in the functional mode, and both buffer_ports and repair
# leave such a net as it is. It runs to all four partitions and to the top's reset synchronizers, so
# the case is lifted for both and set again after them.
# The repair keeps 30% of the slew limit and 20% of the capacitance limit in hand. In T41 the 612 nets
# over the 200 ps limit at SS, most of them placement buffer chains along the store links, had a median
# of 1.27 times (1.57 at the 90th percentile) the capacitance of the global route's estimate on
# signoff's extraction, at the same resistance, and the global route's repair saw only 29 of them.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
buffer_ports
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]

# Space the PCS edge cells apart
# Global placement moves the cells of each PCS port's net, and those between it and its register, 2 um
# below the port's pin. Legalized as they were, port 0's filled the rows beside the notch's inner corner
# to 84% of a 10 um bin (run T28), and 1,136 of the detailed route's 3,798 markers stood in that corner.
# Two sites of padding on each side spread them along the rows for this legalization.
set pcs_edge_cells {}
foreach bterm [$block getBTerms] {
  if {![regexp {^pcs[0-9]+_ctl_} [$bterm getName]]} continue
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 2 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [info exists pcs_edge_seen([$inst getName])]} continue
        set pcs_edge_seen([$inst getName]) 1
        lappend pcs_edge_cells $inst
        if {[[$inst getMaster] isSequential]} continue
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && $other_net ne $net && [$other_net getSigType] eq "SIGNAL"
              && [llength [$other_net getITerms]] <= 3} {
            lappend next $other_net
          }
        }
      }
    }
    set nets $next
  }
}
# The placer's own command takes names, which the flat names' escaped brackets defeat, so the padding is
# set on the database's instances.
foreach inst $pcs_edge_cells {
  dpl::set_padding_inst $inst 2 2
}
puts "place: [llength $pcs_edge_cells] PCS edge cells padded by two sites a side"
# The PCS stage flops crowd the short rows along the notch, where the default reach of 500 sites and 100
# rows left one unplaced (DPL-0036). Twice that reach places it.
detailed_placement -max_displacement {1000 200}
check_placement
estimate_parasitics -placement

# report timing at the slow corner
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $build_dir/place_timing.txt
report_checks -path_delay max -corner slow
report_worst_slack -max
report_tns -max
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]

# count cells and area
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
puts [format "cells %d, cell area %.1f um2, macro area %.1f um2, %.1f%% of the row area" \
  $cells $cell_area $macro_area $utilization]

write_db $build_dir/place.odb
write_figures place [list wns_ps [format %.1f [sta::time_sta_ui $wns]] tns_ps [format %.1f [sta::time_sta_ui $tns]] \
  cells $cells cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
  utilization_pct [format %.1f $utilization]]
