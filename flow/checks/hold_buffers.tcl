# Hold buffer area

set check_name hold_buffers
source [file dirname [info script]]/cells.tcl

# Read the level's worst hold slack from its flat timing
# The share is judged only once hold is met, because closing hold adds buffers. The figures must be of this
# level and newer than its database, or they may describe another layout.
if {![info exists ::env(CHECK_HOLD_FIGURES)] || [string trim $::env(CHECK_HOLD_FIGURES)] eq ""} {
  check_fail "CHECK_HOLD_FIGURES is not given"
}
set hold_slacks {}
set hold_worst ""
foreach path $::env(CHECK_HOLD_FIGURES) {
  if {![file isfile $path]} {
    check_fail "not judged: hold figures $path do not exist"
  }
  if {[file mtime $path] < [file mtime $db_path]} {
    check_fail "not judged: hold figures $path are older than $db_path"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set figures {}
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> key value]} {
      check_fail "not judged: unparsed line '$line' in $path"
    }
    dict set figures $key $value
  }
  foreach key {design corner hold_wns_ps} {
    if {![dict exists $figures $key]} {
      check_fail "not judged: no $key in $path"
    }
  }
  if {[dict get $figures design] ne [$block getName]} {
    check_fail "not judged: $path is of [dict get $figures design], not [$block getName]"
  }
  set slack [dict get $figures hold_wns_ps]
  if {![string is double -strict $slack]} {
    check_fail "not judged: hold slack '$slack' in $path is not a number"
  }
  puts "hold_buffers: worst hold slack $slack ps at [dict get $figures corner] ($path)"
  dict set hold_slacks [dict get $figures corner] $slack
  if {$hold_worst eq "" || $slack < $hold_worst} {
    set hold_worst $slack
    set hold_corner [dict get $figures corner]
  }
}
foreach corner {slow fast} {
  if {![dict exists $hold_slacks $corner]} {
    check_fail "not judged: no hold figures at the $corner corner in $::env(CHECK_HOLD_FIGURES)"
  }
}

# Find the clock tree
# Before the tree there has been no hold repair, so the check cannot judge and fails. The tree builder
# names its buffers clkbuf_* and marks the nets that they drive as clock nets.
set tree_buffers 0
foreach inst $cells {
  if {![string match clkbuf_* [lindex [split [$inst getName] /] end]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr tree_buffers
  }
}
if {$tree_buffers == 0} {
  check_fail "no clock tree: hold repair not run in [$block getName]"
}
puts "hold_buffers: $tree_buffers clock tree buffers"

# Sum the hold buffers
# repair_timing -hold names each buffer that it inserts hold<n>, in the top module.
set hold_count 0
set hold_area 0.0
foreach inst $cells {
  if {![regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
    continue
  }
  set master [$inst getMaster]
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} {
    check_fail "[$inst getName] is named as a hold buffer but [$master getName] is not a buffer"
  }
  incr hold_count
  set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
}

# Compare the share with the limit once hold is met
set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%d hold buffers, %.1f of %.1f um2, %.2f%% in %s, limit %s%%" \
  $hold_count $hold_area $cell_area $share [$block getName] $limit]
if {$hold_worst < 0} {
  puts [format "FAIL hold_buffers: not judged: %s, hold open by %.1f ps at %s" $figure [expr {-$hold_worst}] $hold_corner]
  exit 1
}
if {$share < $limit} {
  puts "PASS hold_buffers: $figure"
} else {
  puts "FAIL hold_buffers: $figure"
  exit 1
}
