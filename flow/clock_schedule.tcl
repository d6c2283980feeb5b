# Scheduled clock pins

# Mark every net of the clock networks as a clock net
# Nets behind the buffers that these scripts insert come out as signal nets. The global router then
# routes them on the signal layers, and the parasitics estimate times them with the signal wire (run
# T25). The walk goes from each clock port through buffers, inverters and clock gates. Returns the
# number of nets marked.
proc clock_schedule_mark_nets {} {
  set block [ord::get_db_block]
  set todo {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend todo [$bterm getNet]
      }
    }
  }
  set marked 0
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[info exists seen([$net getId])]} continue
    set seen([$net getId]) 1
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr marked
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {!([string match {BUF*} $master] && $pin eq "A") && !([string match {INV*} $master] && $pin eq "A")
          && !([string match {ICG*} $master] && $pin eq "CLK")} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $marked
}

# Estimate parasitics with every clock net marked
proc clock_schedule_estimate {} {
  clock_schedule_mark_nets
  estimate_parasitics -placement
}

# Detach the scheduled clock pins from their clock net
# The tree builder puts macro clock pins on a tree of their own and ignores pin latencies, so the
# scheduled pins leave the clock net before the tree is built and are hung on it afterwards. Returns a
# list of {instance pin offset clock} for each detached pin, where the clock is the port that drove it.
proc clock_schedule_detach {plan} {
  set block [ord::get_db_block]
  set detached {}
  foreach {pattern offset} $plan {
    lassign [split $pattern /] master_name pin_name
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} continue
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "clock_schedule: [$inst getName]/$pin_name is not connected"
      }
      set clock [[$iterm getNet] getName]
      if {[$block findBTerm $clock] eq "NULL"} {
        error "clock_schedule: [$inst getName]/$pin_name is not on a clock port's net"
      }
      $iterm disconnect
      lappend detached [list [$inst getName] $pin_name $offset $clock]
    }
  }
  puts "clock_schedule: detached [llength $detached] clock pins"
  return $detached
}

# Start a trunk's path at its clock port
# A port listed in clock_band_ports enters beside the partition column, above the band. A trunk from it
# to a point below the column runs first down the switch strip to the middle of the gap between the band
# and the notch, and along that gap from there, because a straight leg would cross the partitions or the
# notch. Returns the path's corners so far, the port first.
proc clock_schedule_path_start {port_name x0 y0 y_target} {
  if {![info exists ::clock_band_ports] || [lsearch -exact $::clock_band_ports $port_name] < 0} {
    return [list [list $x0 $y0]]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set notch_y [expr {[[$blockage getBBox] yMin] / double($dbu)}]
    }
  }
  set strip_x [expr {($x0 + $::switch_strip) / 2.0}]
  set entry_y [expr {$notch_y - $::band_top_gap / 2.0}]
  if {$y0 <= $entry_y || $y_target >= $entry_y} {
    return [list [list $x0 $y0]]
  }
  return [list [list $x0 $y0] [list $strip_x $y0] [list $strip_x $entry_y]]
}

# Drive a clock from its pin to the middle of its flops
# The port's driver can't carry a clock across the die, so a trunk of buffers runs from the pin toward
# the flops' center of gravity, first along x and then along y, one buffer every spacing microns. The
# tree is then built below the trunk's last net, which is returned.
proc clock_schedule_trunk {port_name master_name spacing} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[$block findNet $port_name] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
    incr count
  }
  set x1 [expr {$sum_x / $count}]
  set y1 [expr {$sum_y / $count}]

  # Lay the stops along the legs, the first at the pin
  set corners [clock_schedule_path_start $port_name $x0 $y0 $y1]
  lassign [lindex $corners end] xs ys
  lappend corners [list $x1 $ys] [list $x1 $y1]
  set stops [list [list $x0 $y0]]
  for {set leg 0} {$leg < [llength $corners] - 1} {incr leg} {
    lassign [lindex $corners $leg] xa ya
    lassign [lindex $corners [expr {$leg + 1}]] xb yb
    set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$length <= 0} continue
    set steps [expr {int($length / $spacing)}]
    for {set step 1} {$step <= $steps} {incr step} {
      set fraction [expr {$step * $spacing / $length}]
      lappend stops [list [expr {$xa + ($xb - $xa) * $fraction}] [expr {$ya + ($yb - $ya) * $fraction}]]
    }
  }

  # Put a buffer at each stop in front of all loads of the trunk's end
  # Each stop's net is kept as a tap, so that a region's root can hang on the one nearest it.
  set net [get_nets $port_name]
  set index 0
  set ::clock_trunk_taps($port_name) {}
  foreach stop $stops {
    set name clktrunk_${port_name}_[incr index]
    insert_buffer -buffer_cell $master_name -net $net -load_pins [get_pins -of_objects $net -filter "direction == input"] \
      -location $stop -buffer_name $name -net_name ${name}_net
    set driver [get_pins -of_objects $net -filter "direction == input"]
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == output"]]
    lappend ::clock_trunk_taps($port_name) [list [get_full_name $net] {*}$stop]
  }
  puts [format "clock_schedule: %s trunk of %d buffers to (%.1f, %.1f)" $port_name [llength $stops] $x1 $y1]
  return [get_full_name $net]
}

# Give each far clock pin a trunk of its own
# A partition's or bank's clock pin can lie several hundred microns from its clock port, beyond any tap
# of the flops' tree, or beside taps that arrive too late. A chain of buffers runs from the port along
# its row to the instance's side that faces the pin's channel, then along that channel to the pin, and
# drives the pin alone. Returns the detached pins left to hang, and the pins on trunks as
# {instance pin offset clock last_buffer}.
proc clock_schedule_pin_trunks {detached ports masters master_name spacing} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set rest {}
  set pinned {}
  foreach pin $detached {
    lassign $pin inst_name pin_name offset clock
    set inst [$block findInst $inst_name]
    if {[lsearch -exact $ports $clock] < 0 || [lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      lappend rest $pin
      continue
    }

    # Find the pin's edge and the point 4 or 5 um outside it
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set inst_box [$inst getBBox]
    lassign [clock_schedule_pin_center $inst_name $pin_name] pin_x pin_y
    set xt [expr {$pin_x / double($dbu)}]
    set yt [expr {$pin_y / double($dbu)}]
    if {$x0 * $dbu >= [$inst_box xMax]} {
      set xc [expr {[$inst_box xMax] / double($dbu) + 4.0}]
    } else {
      set xc [expr {[$inst_box xMin] / double($dbu) - 4.0}]
    }
    if {$pin_y - [$inst_box yMin] < $dbu} {
      set yt [expr {$yt - 5.0}]
    } elseif {[$inst_box yMax] - $pin_y < $dbu} {
      set yt [expr {$yt + 5.0}]
    } elseif {$pin_x - [$inst_box xMin] < $dbu} {
      set xc [expr {[$inst_box xMin] / double($dbu) - 4.0}]
      set xt $xc
    } else {
      set xc [expr {[$inst_box xMax] / double($dbu) + 4.0}]
      set xt $xc
    }
    set corners [clock_schedule_path_start $clock $x0 $y0 $yt]
    lassign [lindex $corners end] xs ys
    lappend corners [list $xc $ys] [list $xc $yt] [list $xt $yt]

    # Lay a stop every spacing microns along the path, the first at the port and the last by the pin
    set stops [list [list $x0 $y0]]
    set carried 0.0
    for {set leg 0} {$leg < [llength $corners] - 1} {incr leg} {
      lassign [lindex $corners $leg] xa ya
      lassign [lindex $corners [expr {$leg + 1}]] xb yb
      set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
      set at [expr {$spacing - $carried}]
      while {$at < $length} {
        lappend stops [list [expr {$xa + ($xb - $xa) * $at / $length}] [expr {$ya + ($yb - $ya) * $at / $length}]]
        set at [expr {$at + $spacing}]
      }
      set carried [expr {$length - ($at - $spacing)}]
    }
    lappend stops [list $xt $yt]

    # Drop the stops that no row covers, such as those above the column's top partition
    set placeable [lrange $stops 0 0]
    foreach stop [lrange $stops 1 end] {
      if {[clock_schedule_on_row {*}$stop]} {
        lappend placeable $stop
      }
    }
    set stops $placeable

    # Chain the buffers from the port's net to the pin
    # Trunks that leave the port along the same row share their buffers up to where they part, so that
    # the port drives one buffer.
    set net [$block findNet $clock]
    set index 0
    set last_stop [expr {[llength $stops] - 1}]
    foreach stop $stops {
      lassign $stop x y
      set key [format "%s %.1f %.1f" [$net getName] $x $y]
      if {[info exists shared($key)] && $index < $last_stop} {
        set net [$block findNet $shared($key)]
        incr index
        continue
      }
      set name clkpin_${clock}_${inst_name}_[incr index]
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      set shared($key) [$net getName]
    }
    [$inst findITerm $pin_name] connect $net
    lappend pinned [list $inst_name $pin_name $offset $clock $name]
    puts [format "clock_schedule: %s/%s on a trunk of %d buffers from %s" $inst_name $pin_name [llength $stops] $clock]
  }
  return [list $rest $pinned]
}

# Find the buffered nets of a clock tree
# The walk goes through buffers only, so gated branches are never a tap, and stops at the scheduled
# pins' own buffers, so that no scheduled pin hangs on another.
proc clock_schedule_tree_nets {port_name} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port_name] getNet]
  set nets [list $root]
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match BUFx* [$master getName]]} continue
      if {[string match clksched_* [[$iterm getInst] getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $nets
}

# Mean clock arrival at the flops of one clock, in ps
# Macros are left out, since their pins are the scheduled ones.
proc clock_schedule_mean_arrival {clock_name} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "clock_schedule: no flops on $clock_name"
  }
  return [expr {$sum / $count}]
}

# Find a pin by its instance's database name
# An escaped name keeps a backslash before each bracket, which the pattern takes as a literal bracket.
proc clock_schedule_pin {inst_name pin_name} {
  return [get_pins $inst_name/$pin_name]
}

proc clock_schedule_arrival {inst_name pin_name} {
  return [get_property [clock_schedule_pin $inst_name $pin_name] arrival_max_rise]
}

# Arrival at a net's driver, in ps
# The clock port itself counts as zero, the clocks' source latency.
proc clock_schedule_net_arrival {net port_name} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [clock_schedule_arrival [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return 0.0
}

proc clock_schedule_net_center {net} {
  set box [$net getTermBBox]
  if {$box eq "NULL" || [$box dx] < 0} {
    return {0 0}
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Delay the flops' tree behind a scheduled pin that needs more lead than the tree gives
# A partition's clock pin must lead the top's flops by the partition's own insertion. Where the flops'
# tree is shorter than that plus one stage, buffers go in front of the tree's root, one a round, and the
# clock port itself stays a tap for the leading pins. A pin on a trunk of its own needs the flops at its
# trunk's arrival plus its lead, to within half a stage. Returns the number of buffers added.
proc clock_schedule_delay_roots {detached buffer_master stage_ps {pinned {}}} {
  set block [ord::get_db_block]
  set added 0
  foreach pin $detached {
    lassign $pin inst_name pin_name offset clock
    if {![info exists lead($clock)] || -$offset > $lead($clock)} {
      set lead($clock) [expr {-$offset}]
    }
  }
  clock_schedule_estimate
  foreach pin $pinned {
    lassign $pin inst_name pin_name offset clock
    set needed [expr {[clock_schedule_arrival $inst_name $pin_name] - $offset - 1.5 * $stage_ps}]
    if {![info exists lead($clock)] || $needed > $lead($clock)} {
      set lead($clock) $needed
    }
  }
  foreach clock [lsort [array names lead]] {
    for {set round 0} {$round < 40} {incr round} {
      clock_schedule_estimate
      set mean [clock_schedule_mean_arrival $clock]
      if {$mean >= $lead($clock) + $stage_ps} break
      set loads {}
      foreach load [get_pins -of_objects [get_nets $clock] -filter "direction == input"] {
        if {![string match clkpin_* [get_full_name $load]]} {
          lappend loads $load
        }
      }
      set name clkroot_${clock}_$round
      insert_buffer -buffer_cell $buffer_master -net [get_nets $clock] -load_pins $loads \
        -buffer_name $name -net_name ${name}_net
      incr added
    }
    puts [format "clock_schedule: %s flops at %.1f ps for a lead of %.1f ps" $clock $mean $lead($clock)]
  }
  return $added
}

# Tell whether a point, in microns, lies on a row
proc clock_schedule_on_row {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Hang the flops that arrive far behind their clock on its pin trunks
# A flop that the placer left far from the rest of its clock's flops sits at the end of a long branch of
# the tree (run T40: g_port[0].u_pcs_stage.rx_out_valid 370 um from the other PCS flops of port 0, 149 ps
# behind their mean at signoff). Each flop later than the mean by more than late_ps leaves its leaf and
# gets a buffer of its own beside it, fed from the nearest stop of its clock's pin trunks within reach.
# The trunks lead the flops, so the buffer is then padded like a trunk's last buffer. Returns the flops as
# {instance pin offset clock buffer}.
proc clock_schedule_late_flops {clock_names late_ps reach_um master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  clock_schedule_estimate
  set hung {}
  foreach clock $clock_names {
    set stops {}
    foreach inst [$block getInsts] {
      if {[string match clkpin_${clock}_* [$inst getName]]} {
        lappend stops $inst
      }
    }
    set mean [clock_schedule_mean_arrival $clock]
    foreach pin [all_registers -clock_pins -clock $clock] {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set lateness [expr {[get_property $pin arrival_max_rise] - $mean}]
      if {[[$inst getMaster] isBlock] || $lateness <= $late_ps} continue
      lassign [$inst getLocation] x y
      set tap NULL
      set nearest [expr {$reach_um * $dbu}]
      foreach stop $stops {
        lassign [$stop getLocation] stop_x stop_y
        set distance [expr {abs($stop_x - $x) + abs($stop_y - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set tap [[$stop findITerm Y] getNet]
        }
      }
      if {$tap eq "NULL"} continue
      set name clklate_[$inst getName]
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $tap
      [$buffer findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      lappend hung [list [$inst getName] [[$iterm getMTerm] getName] 0 $clock $name]
      puts [format "clock_schedule: %s %.1f ps late, hung on %s" [$inst getName] $lateness [$tap getName]]
    }
  }
  return $hung
}

# Pad each pin on a trunk of its own to its target
# The trunks differ in length, so a pin whose trunk arrives early gets buffers in front of its trunk's
# last buffer. Each round measures every pin, adds or takes away the stages that its error calls for,
# and legalizes, until every pin is within half a stage of the flops' mean plus its offset. Returns the
# number of buffers left in place.
proc clock_schedule_pad_pins {pinned buffer_master stage_ps} {
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    clock_schedule_estimate
    set changed 0
    foreach entry $pinned {
      lassign $entry inst_name pin_name offset clock last
      if {![info exists mean($clock)]} {
        set mean($clock) [clock_schedule_mean_arrival $clock]
      }
      if {![info exists pads($last)]} {
        set pads($last) {}
      }
      set error [expr {[clock_schedule_arrival $inst_name $pin_name] - $mean($clock) - $offset}]
      set count [expr {round(-$error / $stage_ps)}]
      for {set step 0} {$step < $count} {incr step} {
        set input [get_pins $last/A]
        set name clkpad_${last}_[incr added]
        insert_buffer -buffer_cell $buffer_master -net [get_nets -of_objects $input] -load_pins $input \
          -buffer_name $name -net_name ${name}_net
        # Note the new buffer's own name, since insert_buffer appends a number to the one given
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $last/A]] -filter "direction == output"]
        lappend pads($last) [get_full_name [get_cells -of_objects $driver]]
        incr changed
      }
      # Name the pad exactly, since remove_buffers with no match takes every buffer out
      for {set step 0} {$step > $count && [llength $pads($last)] > 0} {incr step -1} {
        set pad [get_cells -quiet [lindex $pads($last) end]]
        if {[llength $pad] != 1} {
          error "clock_schedule: pad [lindex $pads($last) end] not found"
        }
        remove_buffers $pad
        set pads($last) [lrange $pads($last) 0 end-1]
        incr changed
      }
    }
    array unset mean
    puts "clock_schedule: round $round of the trunks' pads, $changed stages added or taken away"
    if {$changed == 0} break
    detailed_placement
  }
  set kept 0
  foreach last [array names pads] {
    incr kept [llength $pads($last)]
  }
  return $kept
}

# List the taps of a tree: each buffered net with its driver's arrival and its center
proc clock_schedule_taps {port_name} {
  set taps {}
  foreach net [clock_schedule_tree_nets $port_name] {
    lappend taps [list $net [clock_schedule_net_arrival $net $port_name] {*}[clock_schedule_net_center $net]]
  }
  return $taps
}

# Pick the tap whose arrival, plus the stage delay and its wire, comes nearest the target
# The wire estimate holds for short wires only, so taps beyond the reach count only where no tap is
# within it.
proc clock_schedule_pick {taps x y target stage_ps wire_ps_per_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach $::clock_schedule_reach_um
  set best {}
  set best_error 1e9
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set error [expr {abs($arrival + $stage_ps + $wire_ps_per_um * $distance - $target)}]
    if {$distance > $reach} {
      set error [expr {$error + 1e6}]
    }
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  return $best
}

proc clock_schedule_pin_center {inst_name pin_name} {
  set box [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang each detached pin on the tree
# Each pin gets a buffer of its own beside it, fed from the tap that comes nearest its target, the mean
# flop arrival of its clock plus the pin's offset. The clocks are named as their ports. Returns a list of
# {instance pin offset clock buffer}.
proc clock_schedule_attach {detached buffer_master stage_ps wire_ps_per_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  clock_schedule_estimate
  set hung {}
  foreach pin $detached {
    lassign $pin inst_name pin_name offset clock
    if {![info exists mean($clock)]} {
      set mean($clock) [clock_schedule_mean_arrival $clock]
      set taps($clock) [clock_schedule_taps $clock]
    }
    lassign [clock_schedule_pin_center $inst_name $pin_name] x y
    set tap [clock_schedule_pick $taps($clock) $x $y [expr {$mean($clock) + $offset}] $stage_ps $wire_ps_per_um]

    # Place the buffer beside the pin, on the logic side
    set name clksched_${inst_name}_$pin_name
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $master $name]
    set inst [$block findInst $inst_name]
    set side [expr {[$inst getOrient] eq "MY" ? [[$inst getBBox] xMax] + 2 * $dbu : [[$inst getBBox] xMin] - 2 * $dbu - [$master getWidth]}]
    $buffer setLocation $side [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    [$inst findITerm $pin_name] connect $net
    lappend hung [list $inst_name $pin_name $offset $clock $name]
  }
  puts "clock_schedule: hung [llength $hung] clock pins"
  return $hung
}

# Error of a hung pin against the mean flop arrival plus its offset, in ps
proc clock_schedule_error {inst_name pin_name offset clock} {
  return [expr {[clock_schedule_arrival $inst_name $pin_name] - [clock_schedule_mean_arrival $clock] - $offset}]
}

# Hang a scheduled pin's buffer on a tap, as a given cell
# Swapping the master can renew the buffer's pins, so the input is looked up after the swap.
proc clock_schedule_rehang {buffer_name net master_name} {
  replace_cell $buffer_name $master_name
  set input [[[ord::get_db_block] findInst $buffer_name] findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
}

# Trim each hung pin toward its target
# Each pin more than the tolerance off is tried on the taps within reach whose estimate comes nearest,
# with each of the schedule's buffer sizes, and keeps the best measured try. The estimate alone misled
# the trim on P54 (rclk 29.3 ps early), because the wire to the old tap was counted twice and a new tap
# shifts with the load that it takes on. Returns the number of pins tried, since a later pin's move can
# shift one trimmed before it.
proc clock_schedule_trim {hung tolerance_ps wire_ps_per_um buffer_masters tries} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tried 0
  foreach entry $hung {
    lassign $entry inst_name pin_name offset clock buffer_name
    clock_schedule_estimate
    set best_error [clock_schedule_error $inst_name $pin_name $offset $clock]
    if {abs($best_error) <= $tolerance_ps} continue
    incr tried
    set buffer [$block findInst $buffer_name]
    set start [list [[$buffer findITerm A] getNet] [[$buffer getMaster] getName]]
    set start_error $best_error
    set best $start

    # Rank the taps by the buffer's own stage plus the wire to each
    # One buffer input moves the flops' mean by well under a picosecond, so the tries keep this target.
    set target [expr {[clock_schedule_mean_arrival $clock] + $offset}]
    set stage [expr {[clock_schedule_arrival $inst_name $pin_name] - [clock_schedule_arrival $buffer_name A]}]
    lassign [clock_schedule_pin_center $inst_name $pin_name] x y
    set ranked {}
    foreach tap [clock_schedule_taps $clock] {
      lassign $tap net arrival tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      if {$distance > $::clock_schedule_reach_um} continue
      lappend ranked [list [expr {abs($arrival + $wire_ps_per_um * $distance + $stage - $target)}] $net]
    }

    # Time each try in place
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
      set net [lindex $candidate 1]
      foreach master_name $buffer_masters {
        clock_schedule_rehang $buffer_name $net $master_name
        clock_schedule_estimate
        set error [expr {[clock_schedule_arrival $inst_name $pin_name] - $target}]
        if {abs($error) < abs($best_error)} {
          set best_error $error
          set best [list $net $master_name]
        }
      }
    }

    # Keep the best try, unless it times worse in place than the start
    lassign $best net master_name
    clock_schedule_rehang $buffer_name $net $master_name
    clock_schedule_estimate
    set error [clock_schedule_error $inst_name $pin_name $offset $clock]
    if {abs($error) > abs($start_error)} {
      lassign $start net master_name
      clock_schedule_rehang $buffer_name $net $master_name
      set error $start_error
    }
    puts [format "clock_schedule: %s/%s on %s by %s, %.1f ps off (%.1f ps on its try)" $inst_name $pin_name \
      [$net getName] $master_name $error $best_error]
  }
  return $tried
}

# Report each hung pin against its target
proc clock_schedule_report {hung file_name} {
  clock_schedule_estimate
  set out [open $file_name w]
  puts $out [format "%-40s %-8s %-10s %8s %10s %10s %8s" instance pin clock plan_ps target_ps arrival_ps error_ps]
  set worst 0.0
  foreach entry $hung {
    lassign $entry inst_name pin_name offset clock
    if {![info exists mean($clock)]} {
      set mean($clock) [clock_schedule_mean_arrival $clock]
    }
    set arrival [clock_schedule_arrival $inst_name $pin_name]
    set error [expr {$arrival - $mean($clock) - $offset}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
    puts $out [format "%-40s %-8s %-10s %8.1f %10.1f %10.1f %8.1f" $inst_name $pin_name $clock $offset \
      [expr {$mean($clock) + $offset}] $arrival $error]
  }
  foreach clock [lsort [array names mean]] {
    puts $out [format "mean flop arrival %s %.1f ps" $clock $mean($clock)]
  }
  close $out
  puts [format "clock_schedule: worst offset error %.1f ps" $worst]
  return $worst
}

# Split a clock's flops into regions, each behind a root buffer at its center
# Regions are horizontal bands given as {name low high} in microns. The first region's root stays on the
# clock net, so that a trunk heads for it, and the others are left for the trunk's end. Returns a list of
# {name root net low high}.
proc clock_schedule_regions {clock_name regions master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set clock_net [$block findNet $clock_name]
  set made {}
  foreach region $regions {
    lassign $region name low high
    set members {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$clock_net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {$y < $low * $dbu || $y >= $high * $dbu} continue
      lappend members $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {[llength $members] == 0} {
      error "clock_schedule: region $name of $clock_name holds no flops"
    }
    set root [odb::dbInst_create $block $master clkregion_${clock_name}_$name]
    $root setLocation [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]
    $root setPlacementStatus PLACED
    set net [odb::dbNet_create $block clkregion_${clock_name}_${name}_net]
    $net setSigType CLOCK
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    [$root findITerm Y] connect $net
    if {[llength $made] == 0} {
      [$root findITerm A] connect $clock_net
    }
    lappend made [list $name [$root getName] [$net getName] $low $high]
    puts "clock_schedule: region $name of $clock_name, [llength $members] flops"
  }
  return $made
}

# Median flop arrival of a clock inside one region, in ps
proc clock_schedule_region_median {clock_name low high} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    set y [lindex [$inst getLocation] 1]
    if {$y < $low * $dbu || $y >= $high * $dbu} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set sorted [lsort -real $arrivals]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Line the regions up
# The region whose flops arrive first gets one more buffer in front of its root, a round at a time,
# until the medians are within the tolerance.
proc clock_schedule_balance_regions {clock_name made tolerance_ps master_name rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    clock_schedule_estimate
    set medians {}
    foreach region $made {
      lassign $region name root net low high
      lappend medians [list [clock_schedule_region_median $clock_name $low $high] $root $name]
    }
    set medians [lsort -real -index 0 $medians]
    set first [lindex $medians 0]
    set last [lindex $medians end]
    puts [format "clock_schedule: %s regions from %.1f (%s) to %.1f ps (%s)" $clock_name \
      [lindex $first 0] [lindex $first 2] [lindex $last 0] [lindex $last 2]]
    if {[lindex $last 0] - [lindex $first 0] <= $tolerance_ps} break
    set input [get_pins [lindex $first 1]/A]
    set name clkbalance_${clock_name}_$round
    insert_buffer -buffer_cell $master_name -net [get_nets -of_objects $input] -load_pins $input \
      -buffer_name $name -net_name ${name}_net
    detailed_placement
  }
}

# The first driver above a clock buffer chain: a clock gate, a port's net or a cell that is no buffer
proc clock_schedule_tree_source {net} {
  set seen 0
  while {$seen < 64} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [$inst getName]
    }
    incr seen
  }
  error "clock_schedule: no source found above [$net getName]"
}

# Move flops that lie far from their leaf buffer to a nearer leaf of the same tree
# The tree builder's sink clusters reach up to their diameter, so a flop that the placer left apart from
# the rest of its cluster hangs on a leaf net that runs to it alone. Each flop more than reach_um from its
# leaf buffer moves to the nearest leaf buffer below the same source (the same clock gate, or the same
# ungated tree) that lies within half that distance and drives fewer than max_fanout pins. Returns the
# number of flops moved.
proc clock_schedule_near_leaves {reach_um max_fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Leaf buffers: clock buffers that drive flops
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
    set name [$driver_inst getName]
    if {![info exists fanout($name)]} {
      set fanout($name) [expr {[llength [$net getITerms]] - 1}]
      set source($name) [clock_schedule_tree_source [[$driver_inst findITerm A] getNet]]
      lappend by_source($source($name)) $driver_inst
      lappend leaves $driver_inst
    }
    lappend sinks $iterm
  }
  set moved 0
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set driver_inst [[$net getFirstOutput] getInst]
    lassign [$inst getLocation] x y
    lassign [$driver_inst getLocation] dx dy
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
    if {$distance <= $reach_um} continue
    set best NULL
    set best_distance [expr {$distance / 2.0}]
    foreach candidate $by_source($source([$driver_inst getName])) {
      if {$fanout([$candidate getName]) >= $max_fanout} continue
      lassign [$candidate getLocation] cx cy
      set candidate_distance [expr {(abs($x - $cx) + abs($y - $cy)) / double($dbu)}]
      if {$candidate_distance < $best_distance} {
        set best $candidate
        set best_distance $candidate_distance
      }
    }
    if {$best eq "NULL"} continue
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr fanout([$driver_inst getName]) -1
    incr fanout([$best getName])
    incr moved
    puts [format "clock_schedule: [$inst getName] from %.1f um to %.1f um of its leaf buffer" $distance $best_distance]
  }
  return $moved
}
