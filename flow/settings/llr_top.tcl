# llr_top flow settings

# Design and views
set design llr_top
set netlist build/llr_top/synth.v
set partition_master llr_port
set partition_lef build/llr_port/llr_port.lef
set partition_libs {slow build/llr_port/llr_port_slow.lib fast build/llr_port/llr_port_fast.lib typical build/llr_port/llr_port_typical.lib}
set sdc_file constraints/llr_top.func.sdc

# Floorplan
# The die is sized from the partition and bank sizes. Core and die differ by a whole number of rows
# and sites.
set site asap7sc7p5t
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Partition column against the switch edge, port 0 at the top
set partition_pattern {^u_port([0-9]+)$}
set switch_strip 10.0
set partition_channel 8.0
set column_margin 6.0
set top_channel 120.0

# Replay store band below the column and the notch
# A bank's port and number follow g_port and g_bank in its instance name. The gap between bank
# pairs is a minimum, since the band may be widened for the notch.
set bank_master fakeram7_256x256
set bank_pattern {g_port\D*([0-9]+)\D.*g_bank\D*([0-9]+)}
set bank_channel 12.0
set bank_pair_gap 3.0
set band_bottom_margin 5.0
set bank_row_gap 12.0
set band_top_gap 20.0
set band_right_margin 10.0
set macro_halo 2.0

# Notch
# The die is widened until the notch takes this share of it, and the check holds it to the range.
set notch_fraction_target 0.25
set notch_fraction {0.20 0.30}

# Pins
# Each group is a port name pattern, whose first number is the port, with its edge and layer.
set pin_spacing_tracks 2
set pin_groups {
  {^sw([0-9]+)_          left              M4}
  {^mac([0-9]+)_         notch_vertical    M4}
  {^pcs([0-9]+)_ctl_     notch_horizontal  M5}
  {^pcs_clk([0-9]+)$     notch_horizontal  M5}
  {^pcs_rst_n([0-9]+)$   notch_horizontal  M5}
  {^core_clk$            left              M4}
  {^core_rst_n$          left              M4}
  {^scan_                left              M4}
  {^test_mode$           left              M4}
}

# The core clock enters in the channel below partition 1, in the middle of the column, since the
# partitions' clock pins must lead the top's flops by the partitions' own insertion (about 300 ps). On
# P36's early views the tree stage put the top's flops at 718.3 ps mean against 773.0 ps with the port
# between the column and the band (runs T34 and T32); the far banks' trunks now set the lead.
set core_clock_partition 1

# Power grid
# Straps are given as width and pitch in um. The stacked vias need wider cut pitches than the
# tool's default arrays to meet the V6 and V8 spacing rules.
set bump_pitch 50.0
set bump_size 16.0
set m5_strap {0.12 10.8}
set m8_strap {1.6 8.0}
set m9_strap {1.6 8.0}
set bank_strap {0.12 5.4}
set cut_pitch_v6 0.078
set cut_pitch_v8 0.114
# Via rows in each stack from M5 to M8: 8 rows at 78 nm make M6 and M7 pads 600 nm tall, inside M6's
# 640 nm, and not an even multiple of its minimum width of 32 nm (M6.W.3).
set stack_rows 8

# Scan
# The partition's swap and stitch scripts serve the top too. The netlist's constants get tie cells of
# at most this fanout. The top's own flops are stitched after global placement, each clock's flops cut
# into its chains in a serpentine of strips of this height (20 rows). The top's flops are sparse, and
# strips of 5.4 um gave a fifth less chain wire than the partition's 1.89 um.
set tie_fanout 16
set scan_chains {
  core_clk {36 37 38 39}
  pcs_clk0 {40}
  pcs_clk1 {41}
  pcs_clk2 {42}
  pcs_clk3 {43}
}
set scan_strip_height 5.4

# The ports of a partition's chains enter beside its upper edge. The top's first core clock chain takes
# the serpentine's upper segment, which lies in the channel, so its ports enter beside the upper edge
# of partition 1 and cross to the channel in the gap above it. The other top chains enter on the band's
# edge.
set scan_pin_partitions {36 1}

# Placement
set place_density 0.45

# Keep-out for global placement at the notch's inner corner, in um to the left of the corner, to its
# right, below it and above it.
set corner_keepout {20.0 30.0 20.0 10.0}

# Routing
# Signals route up to M7, and M8 and M9 carry the supplies alone.
set max_routing_layer M7
