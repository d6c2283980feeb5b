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

# Keep cells out of the right edge's corners
# The 256-bit MAC receive and store read buses end at the right edge's upper and lower corners on M4,
# and the configuration response pins on the upper edge meet them there. Packed to 76 to 87%, the
# corners held 7,158 of the first detailed route's 13,426 markers, and placed by routability as well,
# the upper one still overflowed in global route (x = 120 to 123 um, y = 120 to 128 um).
# Each blockage ends at the row ends' fixed cells, which must stay clear of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $corner_blockage_um width height
set x_low [expr {[$core xMax] - round($width * $dbu)}]
set x_high [$core xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box xMax] > $x_low && [$box xMin] < $x_high} {
    set x_high [$box xMin]
  }
}
odb::dbBlockage_create $block $x_low [expr {[$core yMax] - round($height * $dbu)}] $x_high [$core yMax]
odb::dbBlockage_create $block $x_low [$core yMin] $x_high [expr {[$core yMin] + round($height * $dbu)}]
puts [format "global_place: corner blockages from x = %.3f to %.3f um" [expr {$x_low / double($dbu)}] \
  [expr {$x_high / double($dbu)}]]

# Keep a routing channel clear beyond each macro's inner edge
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
  odb::dbBlockage_create $block $x_low $y_low $x_high $y_high
  puts [format "global_place: channel beside %s from (%.3f, %.3f) to (%.3f, %.3f) um" [$inst getName] \
    [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] [expr {$x_high / double($dbu)}] \
    [expr {$y_high / double($dbu)}]]
}

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density $place_density
puts "global_place: done"

write_db $build/gpl.odb
