# Top power grid

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Run the mesh on M8 and M9 at half-pitch spacing between the nets, so that a bump pad always
# lands on straps of its own net. The rows reach it through M5 straps and stacked vias.
# A stack from M5 to M8 leaves pads on M6 and M7 the size of its via arrays. With one via row for
# each 78 nm of the 1.6 um M8 strap, the M6 pads stood 1.536 um tall, against the deck's 640 nm for
# M6 (run T28: 1,614 M6.W.2 markers). stack_rows rows stay under it.
lassign $m5_strap m5_width m5_pitch
lassign $m8_strap m8_width m8_pitch
lassign $m9_strap m9_width m9_pitch
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $cut_pitch_v6 -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_v8

# Drop stacked vias from M8 onto the partitions' M5 pins. The partition owns M1 to M5.
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch $cut_pitch_v6 -max_rows $stack_rows

# Cross the banks' M4 rails with M5 straps and stack up to M8.
lassign $bank_strap bank_width bank_pitch
define_pdn_grid -name bank -macro -cells $bank_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid bank -layer M5 -width $bank_width -pitch $bank_pitch \
  -spacing [expr {$bank_pitch / 2 - $bank_width}] -offset 1.0
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch $cut_pitch_v6 -max_rows $stack_rows

pdngen

# Place the bumps at the bump pitch for each net, the VDD and VSS arrays offset by half a pitch in
# both directions, centred on the die so that both nets get the same number. Keep those whose pad
# clears the notch. The list gives the sources of the drop analysis.
set step [expr {$bump_pitch / 2}]
set half [expr {$bump_size / 2}]
foreach axis {x y} length [list $die_width $die_height] {
  set count [expr {int(($length - $bump_size) / $step) + 1}]
  set count [expr {$count - $count % 2}]
  set bump_start($axis) [expr {($length - ($count - 1) * $step) / 2}]
  set bump_end($axis) [expr {$bump_start($axis) + ($count - 1) * $step}]
}
set bumps {}
foreach {net offset} {VDD 0 VSS 1} {
  for {set x [expr {$bump_start(x) + $offset * $step}]} {$x <= $bump_end(x) + 1e-6} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_start(y) + $offset * $step}]} {$y <= $bump_end(y) + 1e-6} {set y [expr {$y + $bump_pitch}]} {
      if {$x + $half > $notch_x && $y + $half > $notch_y} {
        continue
      }
      lappend bumps [list $net [format %.3f $x] [format %.3f $y]]
    }
  }
}
set channel [open $build_dir/bumps.csv w]
puts $channel "net,x_um,y_um,size_um"
foreach bump $bumps {
  puts $channel [join [concat $bump $bump_size] ,]
}
close $channel
puts "wrote [llength $bumps] bump positions to $build_dir/bumps.csv"
