# Flat clock tree check

set check_name clock_tree
source [file dirname [info script]]/flat_load.tcl

set insertion_limit 600.0
set skew_limit 100.0
set offset_limit 150.0
set offset_tolerance 20.0

# Read the schedule of each level
# A level's settings are its flow settings and, where there is one, its route settings, read in that order
# in an interpreter of their own. latency_reasons gives the reason for each entry of latency_plan.
set settings_dir [expr {[flat_env CLOCK_SETTINGS] ne "" ? [flat_env CLOCK_SETTINGS] : "$root/flow/settings"}]
proc read_settings {level} {
  set reader [interp create]
  set files {}
  foreach path [list $::settings_dir/$level.tcl $::settings_dir/${level}_route.tcl] {
    if {[file isfile $path]} {
      $reader eval [list source $path]
      lappend files $path
    }
  }
  set found [dict create files $files]
  foreach name {latency_plan latency_reasons partition_master partition_clock_pins partition_latency_file} {
    if {[$reader eval [list info exists $name]]} {
      dict set found $name [$reader eval [list set $name]]
    }
  }
  interp delete $reader
  return $found
}

# Build the plan of each level as {key {offset reason}}
# At the top a partition's clock pins are hung ahead by the partition's own mean insertion, which the
# partition's abstract writes to a file, so their plan is that insertion with its sign turned. That lead
# balances the partition's flops with the top's and is no scheduled skew, so the size limit passes it by.
set levels [dict create "" $flat_design]
foreach partition $flat_partitions {
  dict set levels $partition llr_port
}
set plans {}
foreach level_name [lsort -unique [dict values $levels]] {
  set settings [read_settings $level_name]
  if {![dict exists $settings latency_plan]} {
    flat_fault "no latency_plan in [join [dict get $settings files] {, }]"
    dict set settings latency_plan {}
  }
  set reasons [expr {[dict exists $settings latency_reasons] ? [dict get $settings latency_reasons] : {}}]
  set plan [dict get $settings latency_plan]
  set scheduled_keys [dict keys $plan]
  if {[dict exists $settings partition_clock_pins] && [llength $flat_partitions]} {
    set latency_file $root/[dict get $settings partition_latency_file]
    if {[catch {open $latency_file} channel]} {
      flat_fault "cannot read the partition's insertion: $channel"
    } else {
      set partition_latency [read $channel]
      close $channel
      foreach {pin clock} [dict get $settings partition_clock_pins] {
        if {![dict exists $partition_latency $clock]} {
          flat_fault "no $clock in $latency_file"
          continue
        }
        lappend plan [dict get $settings partition_master]/$pin [expr {-[dict get $partition_latency $clock]}]
      }
    }
  }
  set level_plan {}
  foreach {key offset} $plan {
    if {![dict exists $reasons $key]} {
      flat_fault "$key of $level_name has no reason in latency_reasons"
      set reason ""
    } else {
      set reason [dict get $reasons $key]
    }
    if {$key in $scheduled_keys && abs($offset) > $offset_limit} {
      flat_fault "$key of $level_name is planned at $offset ps, over the limit of $offset_limit ps"
    }
    dict set level_plan $key [list $offset $reason]
  }
  dict set plans $level_name $level_plan
}
flat_progress "plans: [dict map {level_name plan} $plans {dict keys $plan}]"

# Find the level of a pin from its path
proc pin_level {name} {
  set first [lindex [split $name /] 0]
  return [expr {$first in $::flat_partitions ? $first : ""}]
}

# Find the active edge of each clock pin from its cell's clock-to-output arc
set edge_cache {}
proc active_edge {pin} {
  set key "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]"
  if {[dict exists $::edge_cache $key]} {
    return [dict get $::edge_cache $key]
  }
  set edge rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set arc_edge [$edges next]
    if {[$arc_edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set edge [[lindex [$arc_edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  set edge [expr {$edge eq "fall" ? "fall" : "rise"}]
  dict set ::edge_cache $key $edge
  return $edge
}

# Measure a clock pin's arrival as {clock early late}, the latencies from the clock port in ps
# A pin that no clock reaches gives an empty list, one that two clocks reach is a fault.
proc pin_arrival {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    return {}
  }
  if {[llength $clocks] > 1} {
    flat_fault "[get_full_name $pin] is reached by [llength $clocks] clocks"
    return {}
  }
  set clock [lindex $clocks 0]
  set edge [active_edge $pin]
  set edge_time [sta::time_sta_ui [$clock time $edge]]
  return [list [get_property $clock name] \
    [expr {[get_property $pin arrival_min_$edge] - $edge_time}] \
    [expr {[get_property $pin arrival_max_$edge] - $edge_time}]]
}

# Collect the sinks as {clock level kind key pin early late}
# Registers whose output carries a clock are clock gates, which are no sinks of the tree. Macro clock pins
# and the partitions' clock pins at the top are matched against the plans by master/pin.
sta::worst_slack_cmd max
set sinks {}
set gate_count 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $macro_masters} continue
  set gate 0
  set pins [[$pin instance] pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[get_property $other direction] eq "output" && [get_property $other is_clock]} {
      set gate 1
    }
  }
  $pins finish
  if {$gate} {
    incr gate_count
    continue
  }
  set arrival [pin_arrival $pin]
  if {![llength $arrival]} continue
  set name [get_full_name $pin]
  set level [pin_level $name]
  set key [get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]
  set kind [expr {[dict exists $plans [dict get $levels $level] $key] ? "scheduled" : "flop"}]
  lappend sinks [list [lindex $arrival 0] $level $kind $key $name {*}[lrange $arrival 1 2]]
}
set macro_pin_count 0
foreach inst $flat_macros {
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] ne "input"} continue
    set arrival [pin_arrival $pin]
    if {![llength $arrival]} continue
    incr macro_pin_count
    set name [get_full_name $pin]
    set level [pin_level $name]
    set key [get_property $inst ref_name]/[get_property $pin lib_pin_name]
    set kind [expr {[dict exists $plans [dict get $levels $level] $key] ? "scheduled" : "macro"}]
    lappend sinks [list [lindex $arrival 0] $level $kind $key $name {*}[lrange $arrival 1 2]]
  }
  $pins finish
}

# Add the partitions' clock pins at the top
# A partition's clock pin is hierarchical in the flat netlist and has no arrival of its own. The earliest
# cell input on its net inside the copy stands for it, which adds the copy's own short wire from the pin.
foreach partition $flat_partitions {
  foreach key [dict keys [dict get $plans $flat_design]] {
    lassign [split $key /] master pin_name
    if {$master ne "llr_port"} continue
    set net [[[get_pins $partition/$pin_name] term] net]
    set first {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[$pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      set arrival [pin_arrival $pin]
      if {[llength $arrival] && (![llength $first] || [lindex $arrival 1] + [lindex $arrival 2] < [lindex $first 1] + [lindex $first 2])} {
        set first $arrival
      }
    }
    if {![llength $first]} {
      flat_fault "no clock reaches $partition/$pin_name"
      continue
    }
    lappend sinks [list [lindex $first 0] "" scheduled $key $partition/$pin_name {*}[lrange $first 1 2]]
  }
}
set clocks [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
if {"core_clk" ni $clocks} {
  flat_fault "core_clk reaches no clock pin"
}
flat_progress "[llength $sinks] clock sinks on [join $clocks {, }], $macro_pin_count macro pins, $gate_count clock gates left out"

proc mid {sink} {
  return [expr {([lindex $sink 5] + [lindex $sink 6]) / 2.0}]
}

# Measure insertion and skew of each clock
# Arrival is taken midway between the early and the late arrival at the pin, as for the port budgets.
# Insertion is judged on the late arrival. Skew counts every flop and unscheduled macro pin, across levels.
set failures {}
set report_lines {}
set figures {}
lappend report_lines "Flat clock tree of $flat_design at the $flat_corner corner" "" {*}[flat_input_lines] ""
lappend report_lines [format "%-12s %7s %9s %9s %9s %9s %9s" Clock Sinks "Min (ps)" "Mean (ps)" "Max (ps)" "Late (ps)" "Skew (ps)"]
set flop_means {}
foreach clock $clocks {
  set clock_sinks [lsearch -all -inline -index 0 -exact $sinks $clock]
  set balanced [lsearch -all -inline -index 2 -not -exact $clock_sinks scheduled]
  if {![llength $balanced]} {
    flat_fault "no flops on $clock"
    continue
  }
  set mids [lmap sink $balanced {mid $sink}]
  set lowest [tcl::mathfunc::min {*}$mids]
  set highest [tcl::mathfunc::max {*}$mids]
  set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  set late [tcl::mathfunc::max {*}[lmap sink $clock_sinks {lindex $sink 6}]]
  set skew [expr {$highest - $lowest}]
  lappend report_lines [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock [llength $clock_sinks] $lowest $mean $highest $late $skew]
  dict set figures clock_latency_${clock}_ps [format "%.1f" $late]
  dict set figures clock_skew_${clock}_ps [format "%.1f" $skew]
  if {$clock eq "core_clk" && $late > $insertion_limit} {
    set latest [lindex [lsort -real -index 6 $clock_sinks] end]
    lappend failures [format "core_clk insertion %.1f ps at %s, limit %.0f ps" $late [lindex $latest 4] $insertion_limit]
  }
  if {$skew > $skew_limit} {
    set ordered [lsort -command {apply {{a b} {expr {[mid $a] < [mid $b] ? -1 : [mid $a] > [mid $b]}}}} $balanced]
    lappend failures [format "%s skew %.1f ps from %s to %s, limit %.0f ps" $clock $skew \
      [lindex $ordered 0 4] [lindex $ordered end 4] $skew_limit]
  }

  # Find the mean flop arrival of each level
  foreach level [dict keys $levels] {
    set level_mids [lmap sink [lsearch -all -inline -index 1 -exact [lsearch -all -inline -index 2 -exact $clock_sinks flop] $level] {mid $sink}]
    if {[llength $level_mids]} {
      dict set flop_means $level $clock [expr {[tcl::mathop::+ {*}$level_mids] / [llength $level_mids]}]
    }
  }
}

# Measure each scheduled pin against the mean of its level's flops
# The schedule is planned at the slow corner, where setup is judged. An offset built of cell and wire
# delay shrinks with them at the fast corner (-80 ps reads about -50 ps there), so offsets are judged at
# the slow corner and reported at the others.
lappend report_lines "" [format "%-10s %-26s %-10s %5s %9s %15s %9s %15s" Level Group Clock Pins "Plan (ps)" "Offset (ps)" "Error (ps)" "Latency (ps)"]
set groups {}
set worst_error 0.0
foreach sink [lsearch -all -inline -index 2 -exact $sinks scheduled] {
  lassign $sink clock level kind key name
  set level_name [dict get $levels $level]
  lassign [dict get $plans $level_name $key] offset reason
  if {![dict exists $flop_means $level $clock]} {
    flat_fault "no flops of [expr {$level eq "" ? $flat_design : $level}] on $clock to measure $name against"
    continue
  }
  set arrival [mid $sink]
  set achieved [expr {$arrival - [dict get $flop_means $level $clock]}]
  set error [expr {$achieved - $offset}]
  if {abs($error) > abs($worst_error)} {
    set worst_error $error
  }
  if {$flat_corner eq "slow" && abs($error) > $offset_tolerance} {
    lappend failures [format "%s offset %.1f ps, plan %s ps, %+.1f ps off, tolerance %.0f ps" $name $achieved $offset $error $offset_tolerance]
  }
  dict lappend groups [list $level $key $clock] [list $name $achieved $arrival $error]
}
set group_rows {}
foreach group [lsort -dictionary -index 1 [lsort -dictionary -index 0 [dict keys $groups]]] {
  lassign $group level key clock
  set members [dict get $groups $group]
  lassign [dict get $plans [dict get $levels $level] $key] offset reason
  set achieved [lmap member $members {lindex $member 1}]
  set arrivals [lmap member $members {lindex $member 2}]
  set errors [lmap member $members {lindex $member 3}]
  set row [dict create level [expr {$level eq "" ? $flat_design : $level}] key $key clock $clock pins [llength $members] \
    plan $offset reason $reason \
    offset_min [tcl::mathfunc::min {*}$achieved] offset_max [tcl::mathfunc::max {*}$achieved] \
    latency_min [tcl::mathfunc::min {*}$arrivals] latency_max [tcl::mathfunc::max {*}$arrivals] \
    error [lindex [lsort -command {apply {{a b} {expr {abs($b) < abs($a) ? -1 : abs($b) > abs($a)}}}} $errors] 0]]
  lappend group_rows $row
  lappend report_lines [format "%-10s %-26s %-10s %5d %9s %15s %9.1f %15s" [dict get $row level] $key $clock [llength $members] $offset \
    [format "%.1f..%.1f" [dict get $row offset_min] [dict get $row offset_max]] [dict get $row error] \
    [format "%.1f..%.1f" [dict get $row latency_min] [dict get $row latency_max]]]
}
foreach level_name [dict keys $plans] {
  foreach key [dict keys [dict get $plans $level_name]] {
    if {![llength [lsearch -all -inline -index 1 -exact [dict keys $groups] $key]]} {
      lappend failures "$key of $level_name matches no clock pin"
    }
  }
}
dict set figures offset_error_ps [format "%.1f" $worst_error]
dict set figures scheduled_pins [llength [lsearch -all -inline -index 2 -exact $sinks scheduled]]

# Write every sink, the report and the figures
set sinks_file $flat_out/clock_tree_${flat_corner}_pins.txt
set channel [open $sinks_file w]
puts $channel [format "%-10s %-10s %-9s %-28s %9s %9s %9s  %s" clock level kind master/pin early_ps late_ps mid_ps pin]
foreach sink [lsort -index 4 $sinks] {
  lassign $sink clock level kind key name early late
  puts $channel [format "%-10s %-10s %-9s %-28s %9.1f %9.1f %9.1f  %s" $clock [expr {$level eq "" ? "-" : $level}] $kind $key $early $late [mid $sink] $name]
}
close $channel
dict set figures seconds [expr {[clock seconds] - $flat_start}]
set report_file $flat_out/clock_tree_$flat_corner.txt
set channel [open $report_file w]
puts $channel [join $report_lines "\n"]
close $channel
set channel [open $flat_out/clock_tree_$flat_corner.figures w]
dict for {key value} $figures {
  puts $channel "$key $value"
}
close $channel

# Keep this corner's groups for the table
# The table takes each corner whose run read the same netlists, unchanged since. The SPEF differs by corner.
set netlists {}
foreach path [list $top_netlist $port_netlist] {
  if {$path ne ""} {
    lappend netlists [file normalize $path] [file mtime $path]
  }
}
set channel [open $flat_out/clock_tree_$flat_corner.groups w]
puts $channel [list netlists $netlists design $flat_design groups $group_rows]
close $channel
puts [join $report_lines "\n"]
flat_progress "wrote $report_file and $sinks_file"

# Write the table of scheduled offsets
set corners {}
foreach corner {slow typical fast} {
  set path $flat_out/clock_tree_$corner.groups
  if {![file isfile $path]} continue
  set channel [open $path]
  set saved [read $channel]
  close $channel
  if {[dict get $saved design] ne $flat_design || [dict get $saved netlists] ne $netlists} continue
  lappend corners $corner
  foreach row [dict get $saved groups] {
    dict set table [list [dict get $row level] [dict get $row key] [dict get $row clock]] $corner $row
  }
}
proc ps {value} {
  set text [format "%.0f" $value]
  return [expr {$text eq "-0" ? "0" : [string map {- \u2212} $text]}]
}
proc ps_range {low high} {
  return [expr {[ps $low] eq [ps $high] ? [ps $low] : "[ps $low] to [ps $high]"}]
}
set table_file $flat_out/clock_offsets.rst
set channel [open $table_file w]
fconfigure $channel -encoding utf-8
puts $channel "The scheduled clock pins of ``$flat_design`` were measured[expr {[llength $flat_partitions] ? " flat through its partitions" : ""}]\
  at the [join $corners { and }] corner[expr {[llength $corners] > 1 ? "s" : ""}]."
puts $channel "Latency is the clock arrival at the pin from the clock port, taken midway between early and late"
puts $channel "arrival. An offset is the latency less the mean latency of the flops of the same level and clock,"
puts $channel "and must be within [format %.0f $offset_tolerance] ps of its plan at the slow corner."
puts $channel ""
puts $channel ".. list-table::"
puts $channel "   :header-rows: 1"
puts $channel ""
puts $channel "   * - Clock pins"
puts $channel "     - Level"
puts $channel "     - Plan (ps)"
foreach corner $corners {
  puts $channel "     - Offset at $corner (ps)"
  puts $channel "     - Latency at $corner (ps)"
}
puts $channel "     - Reason"
if {[info exists table]} {
  foreach entry [lsort -dictionary [dict keys $table]] {
    set first [lindex [dict values [dict get $table $entry]] 0]
    lassign [split [dict get $first key] /] master pin_name
    puts $channel "   * - ``$pin_name`` of [dict get $first pins] ``$master`` (``[dict get $first clock]``)"
    puts $channel "     - ``[dict get $first level]``"
    puts $channel "     - [ps [dict get $first plan]]"
    foreach corner $corners {
      if {[dict exists $table $entry $corner]} {
        set row [dict get $table $entry $corner]
        puts $channel "     - [ps_range [dict get $row offset_min] [dict get $row offset_max]]"
        puts $channel "     - [ps_range [dict get $row latency_min] [dict get $row latency_max]]"
      } else {
        puts $channel "     - not measured"
        puts $channel "     - not measured"
      }
    }
    puts $channel "     - [expr {[dict get $first reason] eq "" ? "no reason given" : [dict get $first reason]}]"
  }
}
close $channel
flat_progress "wrote $table_file with [join $corners {, }]"

# Judge the tree
set failures [concat $flat_faults $failures]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $check_name: $failure"
  }
  exit 1
}
puts [format "PASS %s: %s at %s, core_clk insertion %s ps, worst skew %.1f ps, worst offset error %.1f ps" $check_name $flat_design \
  $flat_corner [dict get $figures clock_latency_core_clk_ps] \
  [tcl::mathfunc::max {*}[lmap {key value} $figures {expr {[string match clock_skew_* $key] ? $value : 0}}]] $worst_error]
