# llr_port functional mode

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name pcs_clk -period 1280 [get_ports pcs_clk]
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

# Hold the test pins at their functional values
# The implementation flow sets scan_en_free, so that placement and repair also see the shift paths.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::scan_en_free]} {
  # Hold scan off in the functional mode.
  set_case_analysis 0 [get_ports scan_en]
}

# Design rules
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# Drivers and loads
# Timing views are written without drivers, because the top adds its own.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports -filter "direction == output" {sw_* st_* scan_out*}]
set_load 12 [get_ports -filter "direction == output" {mac_* pcs_* cfg_*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set pcs [at_mean_arrival pcs_clk]

# Switch side
set switch_in [get_ports -filter "direction == input" sw_*]
set switch_out [get_ports -filter "direction == output" sw_*]
set_input_delay {*}$core -max 480 $switch_in
set_input_delay {*}$core -min 0 $switch_in
set_output_delay {*}$core -max 480 $switch_out
set_output_delay {*}$core -min 0 $switch_out

# MAC side
set mac_in [get_ports -filter "direction == input" mac_*]
set mac_out [get_ports -filter "direction == output" mac_*]
set_input_delay {*}$core -max 500 $mac_in
set_input_delay {*}$core -min 0 $mac_in
set_output_delay {*}$core -max 500 $mac_out
set_output_delay {*}$core -min 0 $mac_out

# Store link
set store_in [get_ports -filter "direction == input" st_*]
set store_out [get_ports -filter "direction == output" st_*]
set_input_delay {*}$core -max 350 $store_in
set_input_delay {*}$core -min 0 $store_in
set_output_delay {*}$core -max 350 $store_out
set_output_delay {*}$core -min 0 $store_out

# Configuration bus
set config_in [get_ports -filter "direction == input" cfg_*]
set config_out [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$core -max 450 $config_in
set_input_delay {*}$core -min 0 $config_in
set_output_delay {*}$core -max 450 $config_out
set_output_delay {*}$core -min 0 $config_out

# PCS control words
set pcs_in [get_ports -filter "direction == input" pcs_ctl_*]
set pcs_out [get_ports -filter "direction == output" pcs_ctl_*]
set_input_delay {*}$pcs -max 600 $pcs_in
set_input_delay {*}$pcs -min 0 $pcs_in
set_output_delay {*}$pcs -max 600 $pcs_out
set_output_delay {*}$pcs -min 0 $pcs_out

# Scan chains
set_input_delay {*}$core -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pcs -max 600 [get_ports {scan_in[8]}]
set_input_delay {*}$pcs -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$pcs -max 600 [get_ports {scan_out[8]}]
set_output_delay {*}$pcs -min 0 [get_ports {scan_out[8]}]

# Synchronizer first stages
# Every two-flop synchronizer (llr_sync2, llr_reset_sync) names its first stage meta. The exceptions below
# end at the D pins alone. Scan stitching puts each first stage on a chain of its own clock, so its scan
# input keeps the setup and hold checks of that clock, and hold repair covers it.
set sync_data [get_pins *.meta*/D]

# Reset pins
# The reset pins are asynchronous and reach only synchronizer first stages in this mode. Each gets an input
# delay in its own clock so that no port is left unclocked, and the bound below replaces the period.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock pcs_clk [get_ports pcs_rst_n]
# Bound the reset wires to one core period so that both clocks see a reset edge within a cycle of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n pcs_rst_n}] -to $sync_data
# Drop the hold check of the asynchronous reset pins.
set_false_path -hold -from [get_ports {core_rst_n pcs_rst_n}] -to $sync_data

# PCS crossings
# Gray pointers and synchronized resets enter the other clock through synchronizers. Bound each path to one
# core period, so that a pointer has settled a cycle before the second stage samples it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_data
# Drop the hold check of the crossings into the PCS clock.
set_false_path -hold -from [get_clocks core_clk] -to $sync_data
# Bound the crossings into the core clock alike.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pcs_clk] -to $sync_data
# Drop the hold check of the crossings into the core clock.
set_false_path -hold -from [get_clocks pcs_clk] -to $sync_data

# A FIFO word is written at the same edge as the Gray pointer that announces it. The reader samples the
# word at least two of its own cycles after the first synchronizer stage has seen that pointer. Bound the
# read of each word to one core period, well inside those two cycles.
set out_words [get_cells u_ctl_out_crossing.memory*]
set in_words [get_cells u_ctl_in_crossing.memory*]
set_max_delay 1000 -ignore_clock_latency -from $out_words -to [get_clocks pcs_clk]
# Drop the hold check of the words read in the PCS clock.
set_false_path -hold -from $out_words -to [get_clocks pcs_clk]
set_max_delay 1000 -ignore_clock_latency -from $in_words -to [get_clocks core_clk]
# Drop the hold check of the words read in the core clock.
set_false_path -hold -from $in_words -to [get_clocks core_clk]
