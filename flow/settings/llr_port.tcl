# llr_port flow settings

# Floorplan
# The core is a square sized from the synthesized cell and macro area. The margin between die and core
# holds the pins and is a whole number of rows.
set floorplan_utilization 0.54
set floorplan_margin 1.08

# Pins
# Each edge lists its groups in order (left and right edges from the top down, top and bottom edges from
# the left), each with the span of the edge that it takes, as fractions of the edge. Groups are port name
# patterns, and the bits of a bus follow their index.
set pin_layer_vertical_edges M4
set pin_layer_horizontal_edges M5
set pin_edges {
  left {
    {{sw_rx_*} 0.04 0.48}
    {{sw_tx_*} 0.52 0.96}
  }
  right {
    {{mac_rx_*} 0.02 0.32}
    {{mac_tx_*} 0.34 0.65}
    {{st_*} 0.67 0.97}
  }
  top {
    {{scan_en test_mode scan_in* scan_out* core_rst_n} 0.10 0.36}
    {{core_clk} 0.45 0.45}
    {{cfg_*} 0.70 0.98}
  }
  bottom {
    {{pcs_clk pcs_rst_n} 0.12 0.14}
    {{pcs_ctl_rx_* pcs_ctl_tx_*} 0.16 0.50}
  }
}

# Macros
# Each macro is found by its master and its place in the data flow: the bitmap in the receive half by the
# top edge, the index pair in the transmit half by the bottom edge, back to back, the outer one facing the
# store link. A position is the fraction of the core width at the macro's left side, or next to abut the
# macro placed before it.
set macro_places {
  fakeregfile_64x64 {{0.58 top R0}}
  fakeram7_256x32 {{0.62 bottom R0} {next bottom MY}}
}
# Rows are cut around each macro to keep cells out: 3 um at the sides leaves the pin side room for the
# pin escape and hold buffers, 1.5 um above and below.
set macro_halo_x 3.0
set macro_halo_y 1.5

# Power grid
# M1 and M2 follow the rows, and M5 straps feed the rails and carry the pins for the top. The M5 pitch is
# below the macro width, so every macro has straps of both nets across its M4 supply bars. There are no
# M3 straps, because the legalizer keeps scan flops clear of them. At a 2.7 um spacing they left room
# for a flop in only half of each row, and on P58 the replay FIFO's flops by the store pins were
# legalized up to 73 um away, 130 of them past the index macros.
set pdn_m5_width 0.216
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.675
set tap_distance 25

# Scan
# The netlist's constants get tie cells of at most this fanout. The chains are stitched after global
# placement, each clock's flops cut into its chains in a serpentine of strips of this height (7 rows).
set tie_fanout 16
set scan_chains {
  core_clk {0 1 2 3 4 5 6 7}
  pcs_clk {8}
}
set scan_strip_height 1.89

# Placement
# The scheduled skew plan puts the SRAM clock pins early by these latencies against the flops; placement
# times the ideal clocks with them.
set place_density 0.70
set latency_plan {
  fakeram7_256x32/clk -80
  fakeregfile_64x64/rclk -80
  fakeregfile_64x64/wclk 0
}
set place_setup_margin 0

# Channel beyond each macro's inner edge
# A macro blocks M1 to M4, so a horizontal wire below its top can pass it only on M2 or M4 beyond its
# inner edge. On P57 every such wire, the odd index macro's read data and the replay FIFO's clock
# branches turned round the index pair's upper corner within 5 um of the macro, among cells, and the
# detailed route left 193 markers there. A band this deep beyond the halo, as wide as the macro with its
# halos, is kept free of cells.
set macro_channel_um 4.0
