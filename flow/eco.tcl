# Timing repair on the routed database

set root [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set build $::env(BUILD)
source $root/flow/level.tcl
read_db $build/route.odb
level_setup
source $root/flow/settings/${level}_eco.tcl
set_thread_count $route_threads
level_constraints

# Keep the routed database as it stands
# A repair below overwrites it.
write_db $build/eco.odb

# Time the routed layout on extracted parasitics
# Extraction drops the detailed router's patches from its session's database: the partition's first
# signoff run (P15) found no patch and 13,680 M2 minimum-area violations on a database written after
# it. The layout is therefore extracted in a session of its own.
level_extract $build/route.odb $build/route.spef
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
puts [format "eco: before repair, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup_before $hold_before $slew_before $cap_before]

# Count the markers that the detailed route left
# The routed database stands only when timing, slew and the route are all clean.
if {![file exists $build/route_drc.rpt]} {
  error "eco: no marker report from the detailed route"
}
set route_markers [regexp -all -line {^violation type:} [read [open $build/route_drc.rpt]]]
puts "eco: $route_markers route markers"
if {$hold_before >= $eco_hold_margin && $setup_before >= $eco_setup_margin && $slew_before == 0 && $cap_before == 0 \
    && $route_markers == 0} {
  puts "eco: no setup, hold, slew or route miss, the routed database stands"
  exit
}

# Leave the routed database as it is where the level's settings say so
if {!$eco_repair} {
  puts "eco: no repair at $level, the routed database stands"
  exit
}

# Note every net's pins before the repair
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  set before([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
  set location([$inst getName]) [$inst getLocation]
}

# Repair slew, setup and hold, legalize, and route the touched nets again
# Fill comes out first, so that the new buffers find room, and goes back before routing, so that the
# router sees the decaps. Each net whose pins changed or moved loses its wires, and the incremental
# routes give it new ones.
# Both ends of the incremental route allow congestion, since the end stops on any overflow (GRT-0232)
# unless the start allowed it too.
remove_fillers
set_routing_layers -signal $route_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -start_incremental -allow_congestion -congestion_iterations $route_congestion_iterations

# Estimate only the nets that the repair changes
# On extracted parasitics the resizer routed the changed nets again after every buffer, and its hold repair
# sat 17 minutes on the first endpoint (run P15). With placement estimates as its source and the extracted
# SPEF read over them, it estimates the nets that it changes, and the incremental route takes them all at
# its end.
estimate_parasitics -placement
level_read_spef $build/route.spef
repair_design

# Keep every buffer in the setup repair, since its buffer removal stopped a repair with GRT-0703
if {$setup_before < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
}
if {$eco_hold_repair} {
  level_repair_hold $eco_hold_margin
}

# Legalize the new and resized cells
# A full legalization moved cells by 0.3 um on average to make room, so 10,714 nets lost their wires and
# the incremental route spent over 25 minutes in maze routing (run P17). The incremental mode leaves
# legal cells where they are. In run P16 five cells found no site within 27 um of them, beside the
# packed replay FIFO, so the search widens when it fails.
if {[catch {detailed_placement -incremental} message]} {
  puts "eco: $message, legalizing again with a wider search"
  detailed_placement -incremental -max_displacement {60 60}
}
filler_placement $filler_cells
global_connect
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  set moved [expr {![info exists before($name)] || $before($name) ne [net_pins $net]}]
  if {!$moved} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![info exists location($inst_name)] || $location($inst_name) ne [[$iterm getInst] getLocation]} {
        set moved 1
        break
      }
    }
  }
  if {$moved && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental -allow_congestion -congestion_iterations $route_congestion_iterations

# Route every net again where the level's settings say so
# After a large repair, a route of the touched nets alone began further from clean than the first route
# (run P37: 72,913 markers after its first pass against 34,207), because the new cells stand on the
# wires of nets that kept them. Every signal and clock net then loses its wires and is routed from the
# incremental route's guides, as in the first route.
if {$eco_route_all} {
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: every net routed again, $cleared nets lost their wires"
}

# Route the touched nets and the markers left by the detailed route
# A pin that the router finds without an access point stops it (DRT-1231) even on a net that the repair
# left alone. Such a net loses its wires too, gets guides from an incremental global route, and the
# route starts again, at most three times. The error that the router raises carries only its code
# (run P36: "DRT-1231"), so the pin is read from the router's log, which is copied to a file.
proc eco_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  return $inst
}
for {set attempt 1} {1} {incr attempt} {
  set route_log $build/eco_route_$attempt.log
  set route_command [list detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $eco_route_passes -verbose 1]
  if {![catch {tee -file $route_log $route_command} message]} {
    break
  }
  set channel [open $route_log]
  set pins [regexp -all -inline -line {Pin (\S+)/(\S+) does not have access point} [read $channel]]
  close $channel
  if {$attempt == 3 || [llength $pins] == 0} {
    error "eco: detailed route stopped: $message"
  }
  global_route -start_incremental -allow_congestion -congestion_iterations $route_congestion_iterations
  foreach {match inst_name term_name} $pins {
    set inst [eco_find_inst $block $inst_name]
    if {$inst eq "NULL"} {
      error "eco: the router names $inst_name, which is not in the database"
    }
    set net [[$inst findITerm $term_name] getNet]
    puts "eco: no access point for $inst_name/$term_name, routing [$net getName] again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -congestion_iterations $route_congestion_iterations
}
set eco_markers [regexp -all -line {^violation type:} [read [open $build/eco_drc.rpt]]]
puts "eco: $eco_markers route markers after the repair"

# Keep the routed database where the repair's route left more markers than the first route
if {$eco_markers > $route_markers} {
  puts "eco: more markers than the first route's $route_markers, the routed database stands"
  exit
}

write_db $build/eco.odb
level_extract $build/eco.odb $build/eco.spef
level_figures eco
puts [format "eco: after repair, %d slew and %d capacitance misses" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
