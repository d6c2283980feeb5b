# llr_port clock tree and routing settings

# Clock tree
# Leaf clusters of 20 flops within 30 um.
set cts_cluster_size 20
set cts_cluster_diameter 30

# Routing
# Signals and clocks route on M2 to M5, and M1 carries the cell pins.
set route_layers M2-M5
set route_threads 12

# Reasons for the scheduled pins
# The own clock tree check prints them in the table of offsets.
set latency_reasons {
  fakeram7_256x32/clk {Index word to ring address and store request in one cycle (cycle 3)}
  fakeregfile_64x64/rclk {Scan loop: macro word and merge to the word register in one cycle}
  fakeregfile_64x64/wclk {Write data come from the merge at the end of the cycle, so an early clock would only cut their setup time}
}
