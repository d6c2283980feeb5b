# llr_port scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pcs_clk -period 10000 [get_ports pcs_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]

# Hold scan enable and test mode on, so every flop shifts and the reset synchronizers pass their pins.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on for the whole shift.
set_case_analysis 1 [get_ports test_mode]
# Hold the reset pins deasserted, as the tester does through every shift. In test mode they reach the
# flops' synchronous resets directly, which only a capture cycle uses.
set_case_analysis 1 [get_ports {core_rst_n pcs_rst_n}]

# Design rules
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# Drivers and loads
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports -filter "direction == output" {sw_* st_* scan_out*}]
set_load 12 [get_ports -filter "direction == output" {mac_* pcs_* cfg_*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set pcs [at_mean_arrival pcs_clk]

# Scan chains
# The tester drives and samples the chains with 4 ns of the 10 ns period on each side.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$pcs -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$pcs -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$pcs -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$pcs -min 0 [get_ports {scan_out[8]}]

# Functional ports and resets
set core_in [get_ports -filter "direction == input" {sw_* mac_* st_* cfg_* core_rst_n}]
set core_out [get_ports -filter "direction == output" {sw_* mac_* st_* cfg_*}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set pcs_in [get_ports -filter "direction == input" {pcs_ctl_* pcs_rst_n}]
set pcs_out [get_ports -filter "direction == output" pcs_ctl_*]
set_input_delay {*}$pcs -max 4000 $pcs_in
set_input_delay {*}$pcs -min 0 $pcs_in
set_output_delay {*}$pcs -max 4000 $pcs_out
set_output_delay {*}$pcs -min 0 $pcs_out

# Synchronizer first stages
# Every two-flop synchronizer (llr_sync2, llr_reset_sync) names its first stage meta. The exceptions below
# end at the D pins alone. Scan stitching puts each first stage on a chain of its own clock, so its scan
# input keeps the setup and hold checks of that clock, and hold repair covers it.
set sync_data [get_pins *.meta*/D]

# PCS crossings
# The functional crossings stay in the netlist while the chains shift. Bound them as in the functional
# mode, so that no path between the two clocks is left to the edge alignment of two 10 ns clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_data
# Drop the hold check of the crossings into the PCS clock.
set_false_path -hold -from [get_clocks core_clk] -to $sync_data
# Bound the crossings into the core clock alike.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pcs_clk] -to $sync_data
# Drop the hold check of the crossings into the core clock.
set_false_path -hold -from [get_clocks pcs_clk] -to $sync_data

# Bound the FIFO words read in the other clock, which their Gray pointers qualify.
set out_words [get_cells u_ctl_out_crossing.memory*]
set in_words [get_cells u_ctl_in_crossing.memory*]
set_max_delay 1000 -ignore_clock_latency -from $out_words -to [get_clocks pcs_clk]
# Drop the hold check of the words read in the PCS clock.
set_false_path -hold -from $out_words -to [get_clocks pcs_clk]
set_max_delay 1000 -ignore_clock_latency -from $in_words -to [get_clocks core_clk]
# Drop the hold check of the words read in the core clock.
set_false_path -hold -from $in_words -to [get_clocks core_clk]
