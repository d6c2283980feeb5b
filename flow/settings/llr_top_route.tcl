# llr_top clock tree and routing settings

# Clock schedule
# The store banks are clocked 100 ps ahead of the top's flops. Each partition's clock pins are hung
# ahead by the partition's own mean insertion, which its abstract writes for each corner, so that the
# partition's flops fall in line with the top's.
set latency_plan {
  fakeram7_256x256/clk -100
}
set latency_reasons {
  fakeram7_256x256/clk {Bank word to the bank register and the up link in one cycle}
  llr_port/core_clk {Hung ahead by the partition's mean insertion, so that its flops fall in line with the top's}
  llr_port/pcs_clk {Hung ahead by the partition's mean insertion, so that its flops fall in line with the top's}
}
set partition_clock_pins {core_clk core_clk pcs_clk pcs_clk}
set partition_latency_file build/llr_port/llr_port_clock_slow.txt

# Clock tree
# Leaf clusters take 30 flops within 60 um, since the top's flops are sparser than the partition's.
set cts_cluster_size 30
set cts_cluster_diameter 60

# Flops far from their leaf buffer
# A flop more than 12 um from its leaf buffer moves to the nearest leaf of the same tree that drives fewer
# than 32 pins and lies within half that distance.
set cts_sink_reach_um 12
set cts_sink_max_fanout 32

# Routing
# Signals and clocks route on M2 to M7. M8 and M9 carry the supplies alone.
set route_layers M2-M7

# Clock nets above the leaves route on M6 and M7
# The tree stage times its segments with M5's resistance, a third of M2's. Routed with the signals,
# the trunks took M2 and M3 and the partitions' PCS clock pins came up to 206 ps late (run T25). On a
# global route of T25's tree database, the upper layers brought the core clock's flop mean from 826.9
# to 760.8 ps, the PCS clock pins from 55.5 to 151.7 ps late down to 16.5 to 56.3 ps, and setup and
# hold from -165.3 and -131.9 ps to -97.5 and -62.5 ps (run T26). The global router keeps leaf nets,
# which reach the flops, on the signal layers. On M5, the PCS pin trunks' upright stages in the top
# channel, among the store links, took 47 to 58 ps on signoff's extraction against 37 ps planned, and
# u_port0's PCS clock pin came 111.0 ps late (run T40). Their stages on M6 took 35 to 39 ps.
set route_clock_layers M6-M7

# The tree and its estimate take M6's wire values, since the nets above the leaves route on M6 and M7.
# With M5's, which have 1.6 times the resistance, T41's tree stage put the top's flops at 777.4 ps mean
# at SS without derates where the extraction read 729.7 ps, while the partitions' pin trunks, mostly
# buffer delay, hardly moved. The partitions' clock pins then came 31 to 49 ps late against their plan,
# the banks spread from within 10 ps of -100 ps to -81 to -131 ps, and input hold into u_port2 lost 40
# to 55 ps after the tree's repair.
set clock_wire_layer M6

# Hold is repaired after the tree with 20 ps to spare, twice the partition's, for the rest of the drift
# between the tree's estimate and the extraction.
set cts_hold_margin 20
# The top's first pass took 74 min on eight threads (run T16) and 54 min on twelve (T24), whose second
# pass was heading for 65 min, so the top routes on thirteen threads. route_passes is the router's last
# pass, counted from 0. Stopped after pass 2 (run T28: 32, 35 and 9 minutes), 3,798 markers were left,
# 1,136 of them in one corner; the later passes work on the markers alone, so the route runs to pass 8.
# T35's passes 4 and 5 took 49 and 27 markers in under three minutes each. The markers left go to
# signoff's pending list.
set route_threads 13
set route_passes 8

# Repair setup and slew on the global route in three rounds
set global_route_repair_rounds 3

# Clock trunks
# The clock pins lie on the die's edge, up to 260 um from the middle of their flops. A buffer every 50 um
# from each pin to that middle keeps the trunk's slew low; a BUFx2 drive over that wire gave 540 ps of
# slew and 390 ps of delay before the first tree buffer. The stops stand closer than the clock wire
# limit below, so that the wire repair leaves the trunks alone, and most of a stage's delay is the cell's,
# which the estimate gets right. The trunk's cell is outside the tree's buffer list, because the tree
# builder skips a net that one of its own buffers drives.
set clock_trunk_ports {core_clk pcs_clk0 pcs_clk1 pcs_clk2 pcs_clk3}
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_spacing 50

# Band entry
# The core clock enters in the middle of the column, so its trunks to the band's flops and banks run
# down the switch strip to the gap above the band first.
set clock_band_ports {core_clk}

# Clock pin trunks
# The partitions' clock pins lie beyond reach of the top's trees: each PCS clock pin at the left of its
# partition's lower edge, up to 660 um from its port on the notch's lower edge, and each core clock pin
# on its partition's upper edge, up to 630 um from the core clock port. Each pin gets a trunk of its own
# around the column and along the channel beside the pin, and the top's flops are delayed to the longest
# trunk's arrival plus the partition's insertion. The banks in the lower row then found only taps 170
# to 190 ps later than their offset within reach, so the banks get trunks of their own too. Every
# trunk that arrives early is padded to its target near its end.
set clock_pin_trunk_ports {core_clk pcs_clk0 pcs_clk1 pcs_clk2 pcs_clk3}
set clock_pin_trunk_masters {llr_port fakeram7_256x256}

# Late PCS flops
# A PCS flop more than 40 ps behind its clock's mean hangs on the nearest stop of its clock's pin trunks
# within the schedule's reach, padded to the mean. In T40 the PCS registers
# g_port[0].u_pcs_stage.rx_out_valid and g_port[1].u_pcs_stage.rx_out_data[9], far from the rest of
# their clocks' flops, came 148.9 and 125.3 ps after the mean at SS, over the port skew limit of 64 ps.
set clock_late_flop_clocks {pcs_clk0 pcs_clk1 pcs_clk2 pcs_clk3}
set clock_late_flop_ps 40

# Clock regions
# The core clock's flops lie in the band with the strip above it, and in the channel beside the column,
# whose store link stages span 435 um of height. Each region gets a root at its center and a tree of its
# own, and the trunk runs along the pin's line to the band's root. The region that arrives first gets
# buffers in front of its root until the medians are within 12 ps. Tree segments get a buffer every
# 60 um and clock wires longer than 100 um are buffered; a trial with them gave 582 to 688 ps over both
# regions, against 865 to 1,214 ps with one tree from the pin. T40's leaf nets of 60 to 122 um then left
# 110 clock pins over the 60 ps slew limit at TT, so clock wires longer than 60 um are buffered now.
set clock_regions {
  core_clk {{band 0 330} {channel 330 1000}}
}
set clock_region_tolerance_ps 12
set cts_buffer_distance 60
set clock_max_wire 60
