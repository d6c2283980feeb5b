# Deliberately bad partition for the grid check

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Push one index SRAM onto its neighbour
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend macros $inst
  }
}
set first [lindex $macros 0]
set second [lindex $macros 1]
lassign [$second getLocation] x y
$first setPlacementStatus PLACED
$first setLocation [expr {$x + 1000}] $y

# Place a buffer half a row off the rails, so that its supply pins touch nothing
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] grid_break_buffer]
set core [$block getCoreArea]
$buffer setLocation [expr {[$core xMin] + 20000}] [expr {[$core yMin] + 20000 + 135}]
$buffer setPlacementStatus PLACED
[$buffer findITerm VDD] connect [$block findNet VDD]
[$buffer findITerm VSS] connect [$block findNet VSS]

write_db $::env(BREAK_OUT)
puts "grid_break: wrote $::env(BREAK_OUT)"
