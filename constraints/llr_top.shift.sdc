# llr_top scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
foreach n {0 1 2 3} {
  create_clock -name pcs_clk$n -period 10000 [get_ports pcs_clk$n]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The store banks have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Hold scan enable and test mode on, so every flop shifts and the reset synchronizers pass their pins.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on for the whole shift.
set_case_analysis 1 [get_ports test_mode]
# Hold the reset pins deasserted, as the tester does through every shift. In test mode they reach the
# flops' synchronous resets directly, which only a capture cycle uses.
set_case_analysis 1 [get_ports {core_rst_n pcs_rst_n*}]

# Design rules
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# Drivers and loads
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [get_ports -filter "direction == output" sw*]
set_load 4 [get_ports -filter "direction == output" {mac* pcs* scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Scan chains
# Bits 9n to 9n+7 and 36 to 39 shift in the core clock, 9n+8 and 40+n in pcs_clkn. The tester drives and
# samples them with 4 ns of the 10 ns period on each side.
set core_scan {}
set pcs_scan {{} {} {} {}}
foreach n {0 1 2 3} {
  for {set bit [expr {9 * $n}]} {$bit < 9 * $n + 8} {incr bit} {
    lappend core_scan $bit
  }
  lset pcs_scan $n [list [expr {9 * $n + 8}] [expr {40 + $n}]]
}
lappend core_scan 36 37 38 39
foreach bit $core_scan {
  set_input_delay {*}$core -max 4000 [get_ports scan_in\[$bit\]]
  set_input_delay {*}$core -min 0 [get_ports scan_in\[$bit\]]
  set_output_delay {*}$core -max 4000 [get_ports scan_out\[$bit\]]
  set_output_delay {*}$core -min 0 [get_ports scan_out\[$bit\]]
}
foreach n {0 1 2 3} {
  set pcs [at_mean_arrival pcs_clk$n]
  foreach bit [lindex $pcs_scan $n] {
    set_input_delay {*}$pcs -max 4000 [get_ports scan_in\[$bit\]]
    set_input_delay {*}$pcs -min 0 [get_ports scan_in\[$bit\]]
    set_output_delay {*}$pcs -max 4000 [get_ports scan_out\[$bit\]]
    set_output_delay {*}$pcs -min 0 [get_ports scan_out\[$bit\]]
  }
}

# Functional ports and resets
set core_in [get_ports -filter "direction == input" {sw* mac* core_rst_n}]
set core_out [get_ports -filter "direction == output" {sw* mac*}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
foreach n {0 1 2 3} {
  set pcs [at_mean_arrival pcs_clk$n]
  set pcs_in [get_ports "pcs${n}_ctl_rx_* pcs_rst_n$n"]
  set_input_delay {*}$pcs -max 4000 $pcs_in
  set_input_delay {*}$pcs -min 0 $pcs_in
  set_output_delay {*}$pcs -max 4000 [get_ports pcs${n}_ctl_tx_*]
  set_output_delay {*}$pcs -min 0 [get_ports pcs${n}_ctl_tx_*]
}
