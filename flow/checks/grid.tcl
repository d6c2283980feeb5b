# Supply grid and macro legality

set db_path $::env(CHECK_DB)
if {![file exists $db_path]} {
  puts "FAIL grid: $db_path does not exist"
  exit 1
}
read_db $db_path
set block [ord::get_db_block]
set failures 0

# Check each supply net from its pins down to every placed instance
# Unplaced standard cells are skipped by the tool, so a database from before placement judges the grid
# and the macros.
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  if {[catch {check_power_grid -net $name} message]} {
    puts "FAIL grid: $name is not connected ($message)"
    incr failures
  } else {
    puts "grid: $name connects every placed instance"
  }
}

# Check each macro: fixed, inside the core, on the site grid, and clear of the others
set core [$block getCoreArea]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL grid: macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL grid: macro $name lies outside the core"
    incr failures
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    puts "FAIL grid: macro $name is off the site grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL grid: macros $name and [$other getName] overlap"
      incr failures
    }
  }
  lappend macros $inst
}
puts "grid: [llength $macros] macros checked"

if {$failures == 0} {
  puts "PASS grid: supplies connected and macros legal in [$block getName]"
} else {
  puts "FAIL grid: $failures faults in [$block getName]"
  exit 1
}
