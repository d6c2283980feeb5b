# Partition taps and power grid

set root [file normalize [file dirname [info script]]/../..]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build/llr_port"}]
read_db $build/macros.odb
source $root/flow/platform.tcl
source $root/flow/settings/llr_port.tcl

# Insert taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -pitch $pdn_m5_pitch -offset $pdn_m5_offset \
  -spacing [expr {$pdn_m5_pitch / 2 - $pdn_m5_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join the macros' M4 supply bars to the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeregfile_64x64} \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
