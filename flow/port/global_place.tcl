# Partition global placement

set root [file normalize [file dirname [info script]]/../..]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build/llr_port"}]
read_db $build/scan.odb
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

# Leave the scan enable to the repair after placement
# It has a load at every flop and no timed path in the functional mode. Buffered inside the timing-driven
# passes, it took two thirds of their time.
set_dont_touch [get_nets scan_en]

# Keep a routing channel clear beyond each macro's inner edge
# The band is laid row by row between the fixed cells (taps) in it, which must stay clear of a blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - round($macro_halo_x * $dbu)}]
  set x_high [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
  if {[$box yMin] < $core_middle} {
    set y_low [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
    set y_high [expr {$y_low + round($macro_channel_um * $dbu)}]
  } else {
    set y_high [expr {[$box yMin] - round($macro_halo_y * $dbu)}]
    set y_low [expr {$y_high - round($macro_channel_um * $dbu)}]
  }
  set pieces 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $y_low || [$row_box yMax] > $y_high} continue
    set fixed {}
    foreach cell [$block getInsts] {
      set cell_box [$cell getBBox]
      if {[$cell isFixed] && ![[$cell getMaster] isBlock] && [$cell_box yMin] < [$row_box yMax]
          && [$cell_box yMax] > [$row_box yMin] && [$cell_box xMax] > $x_low && [$cell_box xMin] < $x_high} {
        lappend fixed [list [$cell_box xMin] [$cell_box xMax]]
      }
    }
    set x $x_low
    foreach span [lsort -integer -index 0 $fixed] {
      lassign $span fixed_low fixed_high
      if {$fixed_low > $x} {
        odb::dbBlockage_create $block $x [$row_box yMin] $fixed_low [$row_box yMax]
        incr pieces
      }
      set x [expr {max($x, $fixed_high)}]
    }
    if {$x < $x_high} {
      odb::dbBlockage_create $block $x [$row_box yMin] $x_high [$row_box yMax]
      incr pieces
    }
  }
  puts [format "global_place: channel beside %s from (%.3f, %.3f) to (%.3f, %.3f) um in %d pieces" [$inst getName] \
    [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] [expr {$x_high / double($dbu)}] \
    [expr {$y_high / double($dbu)}] $pieces]
}

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density $place_density
puts "global_place: done"

write_db $build/gpl.odb
