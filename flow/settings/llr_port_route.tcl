# llr_port clock tree and routing settings

# Clock tree
# Leaf clusters of 20 flops within 30 um, with low-Vt buffers. Each scheduled SRAM pin gets a BUFx4 of its
# own, fed from the tree net that comes nearest its target, and is trimmed to within 8 ps of it, inside
# the specification's 20 ps. The estimates give the first choice of tap: about 20 ps for the buffer and
# 0.3 ps a micron of clock wire.
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 30
set clock_schedule_buffer BUFx4_ASAP7_75t_L
set clock_schedule_stage_ps 20
set clock_schedule_wire_ps_per_um 0.3
set clock_schedule_tolerance_ps 8

# Hold is repaired with 10 ps to spare, because flat timing across the partition's edge has read a few ps
# worse than the partition alone.
set cts_setup_margin 0
set cts_hold_margin 10

# Routing
# Signals and clocks route on M2 to M5, and M1 carries the cell pins. Global routing reserves a tenth of
# each layer's tracks. With a quarter reserved it kept three overflowing cells on M2 and M4, at 46% and
# 45% use, through a hundred extra iterations; at a tenth the same three remain after ten, and the
# detailed router takes them.
set route_layers M2-M5
set route_adjustment 0.10
set route_congestion_iterations 10
set route_hold_margin 5
set route_threads 12
set filler_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set clock_schedule_root_buffer BUFx2_ASAP7_75t_L

# Reasons for the scheduled pins
# The own clock tree check prints them in the table of offsets.
set latency_reasons {
  fakeram7_256x32/clk {Index word to ring address and store request in one cycle (cycle 3)}
  fakeregfile_64x64/rclk {Scan loop: macro word and merge to the word register in one cycle}
  fakeregfile_64x64/wclk {Write data come from the merge at the end of the cycle, so an early clock would only cut their setup time}
}
