# llr_port clock tree and routing settings

# Clock tree
# Leaf clusters of 20 flops within 30 um.
set cts_cluster_size 20
set cts_cluster_diameter 30

# A buffer every 25 um of tree segment
# On a global route of P15's placement this took setup from -105.7 ps to -37.9 ps (run P26). The builder
# does not buffer the branch nets that fan out to the leaf buffers, which the wire repair below does.
set cts_buffer_distance 25

# Clock wires longer than 40 um are buffered
# The gated trees' branch nets reach 7 to 11 leaf buffers over up to 131 um (P57's tree stage: 42 clock
# nets over 60 um). Routed, entry 15's branch net took 270 um of M4 and M5 round the index macros up to
# y = 92 um for leaves below y = 42 um, and its far leaf buffer saw 314 ps of slew and 100 ps of wire
# delay, which made the entry's flops the latest in the partition (485.8 ps against a mean of 363.7).
set clock_max_wire 40

# Flops far from their leaf buffer
# A flop more than 12 um from its leaf buffer moves to the nearest leaf of the same gate or tree that has
# fewer than 24 pins and lies within half that distance. The tree builder's clusters reach 30 um, and
# on P36's global route a skid entry register 24 um from its leaf buffer had 183.9 ps of clock slew at
# SS, where its cluster's others had about 63. On the same placement and global route probe, 104 flops
# moved, and the clock pins over 60 ps of slew at SS fell from 54 to 13 (over 80 ps: from 10 to 4) and
# the latest skid entry from 478.0 to 434.4 ps.
set cts_sink_reach_um 12
set cts_sink_max_fanout 24

# Routing
# Signals route on M2 to M5, and M1 carries the cell pins. Clocks keep to M4 and M5, whose resistance
# the tree stage's estimate assumes. On M2 and M3, at about twice that resistance, the branch nets of
# the replay FIFO's gated trees took up to 88 ps of wire delay on P37's global route, and their flops'
# clock came up to 95 ps later than the tree stage had timed it. With P37's trees routed on M4 and M5
# the global route's hold went from -80.4 to -54.0 ps.
set route_layers M2-M5
set route_clock_layers M4-M5
set route_threads 12

# Repair on the global route
# Two rounds, the second on the route that the first leaves. On P58 one round ended at +0.2 ps on its
# estimates, after 924 slew buffers and 33 setup buffers, and the incremental route read -76.1 ps.
set global_route_repair_rounds 2

# Hold is repaired again in the last round, with the kit's hold cells and 5 ps to spare. Gated clock
# branches that cross the index macros' row reach their far leaves round the macros, and on P58's global
# route a replay FIFO entry's far leaf came 145 ps after the mean, where the tree stage, on straight
# wires, had repaired hold. An earlier repair here with plain buffers (run P20) found room only far from
# the pins beside the packed FIFO and cost setup, which the hold cells' smaller count avoids.
set global_route_hold_margin 5

# Detailed route passes
# The route stops after 30 passes: in run P14 its markers fell from 36,077 to 74 in 19 passes (2 h 50 min)
# and only from 74 to 32 in the next eight, so the last few are left to the ECO stage
# (flow/settings/llr_port_eco.tcl).
set route_passes 30

# Reasons for the scheduled pins
# The own clock tree check prints them in the table of offsets.
set latency_reasons {
  fakeram7_256x32/clk {Index word to ring address and store request in one cycle (cycle 3)}
  fakeregfile_64x64/rclk {Scan loop: macro word and merge to the word register in one cycle}
  fakeregfile_64x64/wclk {Write data come from the merge at the end of the cycle, so an early clock would only cut their setup time}
}
