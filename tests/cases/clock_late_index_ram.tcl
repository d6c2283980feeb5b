# Late clock at one index SRAM

# Delay the wire into the first index SRAM's clock pin by 60 ps more than its own
sta::worst_slack_cmd max
set late_inst [lindex [lsort [lmap inst [get_cells -hierarchical -filter "ref_name == fakeram7_256x32" *] {get_full_name $inst}]] 0]
if {$late_inst eq ""} {
  error "clock_late_index_ram: no fakeram7_256x32"
}
set late_pin [get_pins $late_inst/clk]
set wires [[lindex [$late_pin vertices] 0] in_edge_iterator]
set late_wire [$wires next]
$wires finish
set late_delay [expr {[get_property $late_wire delay_max_rise] + 60}]
set_assigned_delay -net -from [$late_wire from_pin] -to $late_pin $late_delay
puts "clock_late_index_ram: $late_inst/clk delayed by 60 ps"
