# Netlist for the scan simulation

read_db $::env(SCAN_DB)

# Remove tap, fill and decap cells
# write_verilog -remove_cells takes Liberty cells, and these cells have no Liberty view. The database is
# not written back.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan_netlist: removed $removed tap, fill and decap cells"

write_verilog $::env(SCAN_NETLIST)
puts "scan_netlist: wrote $::env(SCAN_NETLIST)"
