# Top floorplan

source flow/top/common.tcl

# read views and netlist
source flow/platform.tcl
require_file $partition_lef
read_lef $partition_lef
read_partition_views
require_file $netlist
read_verilog $netlist
link_design $design
platform_design_setup

set db [ord::get_db]
set block [ord::get_db_block]

# measure the macros
set partition [$db findMaster $partition_master]
set bank [$db findMaster $bank_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
set partitions [find_instances $partition_master $partition_pattern]
set banks [find_instances $bank_master .]
set ports [llength $partitions]
if {$ports == 0 || [llength $banks] % ($ports * 2) != 0} {
  puts "ERROR: found $ports partitions and [llength $banks] banks"
  exit 1
}
set bank_rows [expr {[llength $banks] / ($ports * 2)}]
puts "partition $partition_master [format %.3f $partition_width] x [format %.3f $partition_height] um, $ports instances"
puts "bank $bank_master [format %.3f $bank_width] x [format %.3f $bank_height] um, [llength $banks] instances in $bank_rows rows"

# size the column and the band
# Macro origins sit on a grid common to the sites and to the M4 and M5 tracks, so that the
# abstract's pins and the bank pins land on the top's tracks.
set macro_step_x 0.432
set macro_step_y 2.16
foreach library [$db getLibs] {
  if {[$library findSite $site] ne "NULL"} {
    set site_object [$library findSite $site]
  }
}
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]
set partition_pitch [snap_up [expr {$partition_height + $partition_channel}] $macro_step_y]
set column_height [expr {($ports - 1) * $partition_pitch + $partition_height}]
set row_pitch [snap_up [expr {$bank_height + $bank_row_gap}] $macro_step_y]
set lower_row_y [snap_up $band_bottom_margin $macro_step_y]
set band_height [expr {$lower_row_y + ($bank_rows - 1) * $row_pitch + $bank_height + $band_top_gap}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set arm_width [expr {$switch_strip + $partition_width + $top_channel}]

# The notch's corner lies on a row and a site, and the column stands one margin above it.
set notch_x [snap $arm_width $site_width $core_margin]
set notch_y [snap_up $band_height $row_height $core_margin]
set column_y [snap_up [expr {$notch_y + $column_margin}] $macro_step_y]
set core_height [snap_up [expr {$column_y + $column_height + $column_margin - 2 * $core_margin}] $row_height]
set die_height [expr {$core_height + 2 * $core_margin}]

# Widen the band until the notch takes its share of the bounding box, and spread the bank pairs
# evenly over it.
set arm_height [expr {$die_height - $notch_y}]
set notch_width [expr {$notch_fraction_target * $die_height * $notch_x / ($arm_height - $notch_fraction_target * $die_height)}]
set band_width [expr {max($notch_x + $notch_width,
  $switch_strip + $ports * $pair_width + ($ports - 1) * $bank_pair_gap + $band_right_margin)}]
set core_width [snap_up [expr {$band_width - 2 * $core_margin}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set pair_pitch [expr {($die_width - $switch_strip - $band_right_margin - $pair_width) / ($ports - 1)}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# cut the notch
set notch [list [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]]
odb::dbBlockage_create $block {*}$notch
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# Remove the notch's rows, and the two rows below it as far as they run under the notch. The first
# one's upper rail lies on the notch edge, half inside the obstruction, and would lose its supply. The
# second one's upper rail is a VDD rail that the M5 straps under the PCS pins do not reach, because
# pdngen stops them short of the pins on the notch edge. In T41 that rail was fed along M1 and M2 only,
# over 32 um under port 0's pins, and its cells saw the top's worst static drop (2.26%).
set cut_y [expr {[lindex $notch 1] - 2 * [dbu $row_height]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_y || [$box xMax] <= [lindex $notch 0]} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {([lindex $notch 0] - [lindex $origin 0]) / [$row getSpacing]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_object {*}$origin $orient HORIZONTAL $sites [dbu $site_width]
}

# Remove the rows above the column. The strip between the upper partition's halo and the die
# edge is a few rows high and would get rails that no strap reaches.
set column_top [dbu [expr {$column_y + $column_height + $macro_halo}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $column_top} {
    odb::dbRow_destroy $row
  }
}

set notch_area [expr {($die_width - $notch_x) * ($die_height - $notch_y)}]
set die_area [expr {$die_width * $die_height}]
puts [format "die %.3f x %.3f um, notch %.3f x %.3f um at (%.3f, %.3f), %.1f%% of the bounding box" \
  $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $notch_x $notch_y \
  [expr {100.0 * $notch_area / $die_area}]]

# place macros and pins
source flow/top/macros.tcl
source flow/top/pins.tcl

# insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# build the power grid
source flow/top/pdn.tcl

write_db $build_dir/pdn.odb
write_figures floorplan [list die_um [format %.3fx%.3f $die_width $die_height] \
  notch_um [format %.3fx%.3f [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]] \
  notch_pct [format %.1f [expr {100.0 * $notch_area / $die_area}]] \
  partition_channel_um [format %.3f [expr {$partition_pitch - $partition_height}]] \
  pair_pitch_um [format %.3f $pair_pitch] store_links_um [join [dict values [lsort -integer -stride 2 -index 0 $link_lengths]] /]]
