# Flat setup and hold

set check_name flat_timing
source [file dirname [info script]]/flat_load.tcl

# Judge setup at the slow corner, hold at the slow and the fast one
set judged [dict get {slow {max min} fast {min} typical {}} $flat_corner]
set check_names {max setup min hold}
set report_lines {}
set figures {}
lappend report_lines "Flat timing of $flat_design at the $flat_corner corner"
lappend report_lines ""
lappend report_lines {*}[flat_input_lines]
lappend report_lines [format "%-20s %s" "judged" [expr {[llength $judged] ? [lmap side $judged {dict get $check_names $side}] : "nothing, reported only"}]]
dict set figures design $flat_design
dict set figures corner $flat_corner
dict set figures cells $leaf_count
dict set figures unannotated_drivers [llength $unannotated]

proc slack_text {slack} {
  return [expr {$slack eq "" ? "-" : [format "%.1f" $slack]}]
}

# Sum each path group's slack
# Each endpoint gives one path, so that the total counts every failing endpoint once.
set endpoint_total [sta::endpoint_count]
set worst_slack {}
foreach side {max min} {
  set check [dict get $check_names $side]
  lappend report_lines "" "[string totitle $check] by path group" ""
  lappend report_lines [format "%-16s %12s %12s %10s" "Group" "Worst (ps)" "Total (ps)" "Failing"]
  set side_worst ""
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set group_worst [get_property [lindex $ends 0] slack]
    set total 0.0
    set failing 0
    if {$group_worst < 0} {
      foreach end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count $endpoint_total \
          -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $end slack]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
    }
    lappend report_lines [format "%-16s %12.1f %12.1f %10d" $group $group_worst $total $failing]
    if {$side_worst eq "" || $group_worst < $side_worst} {
      set side_worst $group_worst
    }
    regsub -all {\s+} $group _ key
    dict set figures ${check}_${key}_wns_ps [format "%.1f" $group_worst]
    dict set figures ${check}_${key}_tns_ps [format "%.1f" $total]
  }
  dict set worst_slack $side $side_worst
  dict set figures ${check}_wns_ps [slack_text $side_worst]
  dict set figures ${check}_tns_ps [format "%.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  flat_progress "$check by path group, worst [slack_text $side_worst] ps"
}

# Find the pins on each boundary
# At the top these are the cell pins inside each partition copy on the nets of its pins: the loads of an
# input, the driver of an output. Every path through them crosses the copy's edge. The partition alone
# has its ports, from which paths start or at which they end.
set boundaries {}
if {[llength $flat_partitions]} {
  foreach partition $flat_partitions {
    set inputs {}
    set outputs {}
    foreach boundary_pin [get_pins $partition/*] {
      set net [[$boundary_pin term] net]
      if {$net eq "NULL"} continue
      set direction [get_property $boundary_pin direction]
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_hierarchical]} continue
        set pin_direction [get_property $pin direction]
        if {$direction eq "input" && $pin_direction eq "input"} {
          lappend inputs $pin
        } elseif {$direction eq "output" && $pin_direction eq "output"} {
          lappend outputs $pin
        }
      }
    }
    lappend boundaries [list "$partition in" through $inputs] [list "$partition out" through $outputs]
  }
} else {
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set pin [sta::find_pin [get_full_name $port]]
    if {[get_property $port direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  lappend boundaries [list "$flat_design in" from $inputs] [list "$flat_design out" to $outputs]
}

# Report the worst path across each boundary
# The pins are ranked by their slack, and the first that a path passes gives the boundary's worst. A pin
# held constant or an unloaded input carries a slack without any path, and is left out. Each search
# through a pin times the whole design again (half a minute at the top), so the path is kept as text from
# that one search.
set crossing_paths {}
foreach side {max min} {
  set check [dict get $check_names $side]
  lappend report_lines "" "[string totitle $check] across the partition boundary" ""
  lappend report_lines [format "%-16s %6s %12s  %s" "Boundary" "Pins" "Worst (ps)" "Worst pin"]
  set side_worst ""
  foreach boundary $boundaries {
    lassign $boundary name mode pins
    set ranked {}
    foreach pin $pins {
      set slack [get_property $pin slack_$side]
      if {abs($slack) > 1e20 || [sta::pin_sim_logic_value $pin] in {0 1}} continue
      set edges [[lindex [$pin vertices] 0] out_edge_iterator]
      set loaded [expr {$mode ne "from" || [$edges has_next]}]
      $edges finish
      if {$loaded} {
        lappend ranked [list $slack $pin]
      }
    }
    set boundary_worst ""
    set worst_pin ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 19] {
      set pin [lindex $entry 1]
      sta::redirect_string_begin
      report_checks -path_delay $side -$mode $pin -format full_clock_expanded -digits 1
      set path_text [sta::redirect_string_end]
      if {[regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $path_text -> boundary_worst]} {
        set worst_pin $pin
        lappend crossing_paths "[dict get $check_names $side] across $name, $mode [get_full_name $pin]\n$path_text"
        break
      }
    }
    lappend report_lines [format "%-16s %6d %12s  %s" $name [llength $pins] [slack_text $boundary_worst] \
      [expr {$worst_pin eq "" ? "-" : [get_full_name $worst_pin]}]]
    if {$boundary_worst ne "" && ($side_worst eq "" || $boundary_worst < $side_worst)} {
      set side_worst $boundary_worst
    }
  }
  dict set figures crossing_${check}_wns_ps [slack_text $side_worst]
}
flat_progress "crossings of [llength $boundaries] boundaries"

# Report the worst endpoints of each group, and the full paths
sta::redirect_string_begin
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}
set endpoint_text [sta::redirect_string_end]
lappend report_lines "" "Worst endpoints by path group" "" {*}[split [string trim $endpoint_text] "\n"]

set paths_file $flat_out/flat_timing_${flat_corner}_paths.txt
set channel [open $paths_file w]
puts $channel "Worst path of each group, then across each boundary, of $flat_design at the $flat_corner corner"
close $channel
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
}
set channel [open $paths_file a]
foreach crossing $crossing_paths {
  puts $channel "\n$crossing"
}
close $channel

# Write the report and the figures
dict set figures seconds [expr {[clock seconds] - $flat_start}]
set report_file $flat_out/flat_timing_$flat_corner.txt
set channel [open $report_file w]
puts $channel [join $report_lines "\n"]
close $channel
set figures_file $flat_out/flat_timing_$flat_corner.figures
set channel [open $figures_file w]
dict for {key value} $figures {
  puts $channel "$key $value"
}
close $channel
puts [join $report_lines "\n"]
flat_progress "wrote $report_file, $paths_file and $figures_file"

# Judge the load and the slack
set failures $flat_faults
foreach side $judged {
  set slack [dict get $worst_slack $side]
  if {$slack eq ""} {
    lappend failures "no [dict get $check_names $side] path found"
  } elseif {$slack < 0} {
    lappend failures [format "%s slack %.1f ps at %s" [dict get $check_names $side] $slack $flat_corner]
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $check_name: $failure"
  }
  exit 1
}
if {![llength $judged]} {
  puts "PASS $check_name: $flat_design at $flat_corner, loaded and reported only"
  exit 0
}
puts [format "PASS %s: %s at %s, %s" $check_name $flat_design $flat_corner \
  [join [lmap side $judged {format "worst %s %.1f ps" [dict get $check_names $side] [dict get $worst_slack $side]}] ", "]]
