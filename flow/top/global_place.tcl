# Top global placement

source flow/top/common.tcl

# read the scan database and the constraints
require_file $build_dir/scan.odb
read_db $build_dir/scan.odb
source flow/platform.tcl
read_partition_views
require_file $sdc_file
set ::scan_en_free 1
read_sdc $sdc_file
set block [ord::get_db_block]

# fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep global placement out of the channels between partitions
# The configuration decoder serves the cfg pins on every partition's upper edge, so the placer packed it
# into the right ends of the channels between partitions, and the global route overflowed there (run
# T25: 291 edges, most of them on M6 at two channel ends). Soft blockages keep global placement out,
# and legalization may still put buffers there.
set partitions {}
foreach inst [find_instances $partition_master $partition_pattern] {
  lappend partitions [list [[$inst getBBox] yMin] [$inst getBBox]]
}
set partitions [lsort -integer -index 0 $partitions]
for {set index 1} {$index < [llength $partitions]} {incr index} {
  set lower [lindex $partitions $index-1 1]
  set upper [lindex $partitions $index 1]
  set blockage [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$upper xMax] [$upper yMin]]
  $blockage setSoft
  puts [format "global_place: soft blockage over the channel at %.2f to %.2f um" [microns [$lower yMax]] [microns [$upper yMin]]]
}

# Keep global placement out of the notch's inner corner
# Every store link to the banks under the notch turns there from the top channel into the gap above the
# band, beside port 0's PCS pins. Port 3's write link, its bank control and their repair and hold buffers
# filled that corner (run T31: 65 um2 of cells in the 10 um bin beside the corner), and the detailed route left 1,136 of its 3,798 markers there (T28). A soft
# blockage keeps the links' registers out, and legalization may still put the PCS edge cells and buffers
# there. On a global route (T32 against T33) the 20 by 15 um square at the corner fell from 149.1 to
# 79.5 um2 of cells, and the densest 10 um bin of the band's gap from 65.7 to 63.7 um2, now 30 um to the
# right, where port 3's bank write registers stand.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set notch [$blockage getBBox]
  }
}
lassign $corner_keepout left right below above
set blockage [odb::dbBlockage_create $block [expr {[$notch xMin] - [dbu $left]}] [expr {[$notch yMin] - [dbu $below]}] \
  [expr {[$notch xMin] + [dbu $right]}] [expr {[$notch yMin] + [dbu $above]}]]
$blockage setSoft
puts [format "global_place: soft blockage over the notch's inner corner at (%.2f, %.2f)" [microns [$notch xMin]] [microns [$notch yMin]]]

# Put the bank write data registers between the bank pins that they drive
# Each bit of a bank controller's write data register drives the same data pin of its port's four banks,
# which all face one channel. The placer left port 1's registers in the arm, 110 to 380 um above the
# band (run T38), and its worst setup path ran from there through eight buffers into bank 2, whose clock
# comes early by its schedule. Each register, and the inverters and buffers between it and the banks, is
# placed at the mean of the bank pins that it reaches, which lies in the channel, and held there while
# the rest is placed, so that the placer's buffers go on the register's input side.
set bank_write_cells {}
foreach inst [$block getInsts] {
  if {![regexp {u_bank_ctrl\.bank_wdata} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set cells [list $inst]
  set pin_x {}
  set pin_y {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          set box [$iterm getBBox]
          lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
          continue
        }
        if {[[$load getMaster] isSequential]} continue
        lappend cells $load
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $pin_x] == 0} {
    puts "global_place: [$inst getName] reaches no bank pin"
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$pin_x] / double([llength $pin_x]))}]
  set y [expr {round([tcl::mathop::+ {*}$pin_y] / double([llength $pin_y]))}]
  foreach cell $cells {
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
    $cell setPlacementStatus FIRM
    lappend bank_write_cells $cell
  }
}
puts "global_place: [llength $bank_write_cells] bank write data cells placed between their bank pins"

# place globally, driven by timing
global_placement -timing_driven -density $place_density
foreach cell $bank_write_cells {
  $cell setPlacementStatus PLACED
}
puts "global_place: done"

# Put the PCS edge registers beside their pins
# Each PCS word register sits between a pin on the notch's lower edge and its partition's pins, up to
# 450 um away, and the placer left some of them halfway along that line. They must stand by the PCS
# edge, so each cell on a PCS port's net, and the cells between it and its register on nets of three
# pins at most, is moved 2 um below the pin. Legalization then places them in the rows there.
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^pcs[0-9]+_ctl_} [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] - [dbu 2.0]}]
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 2 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [info exists seen([$inst getName])]} continue
        set seen([$inst getName]) 1
        $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
        incr moved
        if {[$master isSequential]} continue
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
puts "global_place: moved $moved PCS edge cells beside their pins"

write_db $build_dir/gpl.odb
