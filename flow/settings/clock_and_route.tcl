# Clock tree and routing settings of both levels

# Clock tree
# Low-Vt buffers, which the flops' clock pins see as shorter insertion. Each scheduled pin gets a BUFx4
# of its own, fed from the tree net that comes nearest its target, and is trimmed to within 8 ps of
# it, inside the specification's 20 ps. The first choice of tap counts 70 ps for the buffer, which
# drives the macro's 25 fF clock pin at the end of a long tap wire (P54 at SS), and 0.3 ps a micron of
# clock wire, which holds within a reach of 80 um. The trim then times the five taps nearest its
# estimate with each buffer size below. A tree shorter than its scheduled pins' lead gets BUFx2 stages
# in front of its root.
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_schedule_buffer BUFx4_ASAP7_75t_L
set clock_schedule_stage_ps 20
set clock_schedule_wire_ps_per_um 0.3
set clock_schedule_tolerance_ps 8
set clock_schedule_reach_um 80
set clock_schedule_pin_stage_ps 70
set clock_schedule_trim_buffers {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_schedule_trim_tries 5
set clock_schedule_root_buffer BUFx2_ASAP7_75t_L

# Clock wire values for the tree and its estimate
set clock_wire_layer M5

# Hold is repaired with 10 ps to spare after the tree, because flat timing across the partition's edge
# has read a few ps worse than the partition alone.
set cts_setup_margin 0
set cts_hold_margin 10

# Hold buffers
# Hold repair inserts the kit's hold buffers, which the other repairs may not use, because they drive
# weakly. HB4xp67 gives 33.8 ps at FF for 0.102 um2, against 12.8 ps and 0.073 um2 for BUFx2. On the
# same placement the MAC receive inputs took 1.3 hold buffers each in place of 4.2, the partition 5,900
# in place of 9,026, and the global route's 298 overflowing edges beside those pins went to none (runs
# P46 and P54).
set hold_buffer_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The repair on the routed database keeps 10 ps of setup in hand, because the nets that it changes are
# timed on placement estimates until their new routes are extracted. Its hold margin is 5 ps: on the
# same extraction the flow's fast corner read within 2 ps of signoff's (run P16), and at the 10 ps of
# the tree's repair the partition needed 3,382 more hold buffers, 2.3% of its area.
set eco_setup_margin 10
set eco_hold_margin 5

# Routing
# Global routing reserves a tenth of each layer's tracks. With a quarter reserved the partition kept
# three overflowing cells on M2 and M4, at 46% and 45% use, through a hundred extra iterations; at a
# tenth the same three remain after ten, and the detailed router takes them.
set route_adjustment 0.10
set route_congestion_iterations 10

# The repair on the global route keeps a quarter of the slew limit and a fifth of the capacitance limit
# in hand, because the extraction reads more capacitance than the global route's estimate: on T41 the
# nets over 200 ps at SS had a median of 1.27 times the estimate, and the repair had seen 29 of the 945
# pins that signoff found. The partition's routed nets detour round its macros in the same way (P57:
# 811 pins at SS).
set route_slew_margin 25
set route_cap_margin 20

# Fill and decaps come in each Vt, since the filler takes a cell of its neighbours' implant.
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
