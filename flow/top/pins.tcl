# Top pin placement

set pin_length 0.24
set pin_width 0.024

proc track_grid {layer_name axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set coordinates [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  return [list [microns [lindex $coordinates 0]] [microns [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]]]
}

# Spread positions over an edge from the lower end upwards, keeping the order and the pitch,
# and pull them back from the upper end if they overrun it.
proc legalize {targets low high step origin} {
  set positions {}
  set previous -1e9
  foreach target $targets {
    set position [expr {$origin + ceil(($target - $origin) / $step - 1e-6) * $step}]
    if {$position < $low} {
      set position [expr {$origin + ceil(($low - $origin) / $step - 1e-6) * $step}]
    }
    if {$position < $previous + $step - 1e-6} {
      set position [expr {$previous + $step}]
    }
    lappend positions $position
    set previous $position
  }
  set next 1e9
  for {set i [expr {[llength $positions] - 1}]} {$i >= 0} {incr i -1} {
    set position [lindex $positions $i]
    set limit [expr {min($high, $next - $step)}]
    if {$position > $limit + 1e-6} {
      set position [expr {$origin + floor(($limit - $origin) / $step + 1e-6) * $step}]
      lset positions $i $position
    }
    set next $position
  }
  if {[llength $positions] > 0 && [lindex $positions 0] < $low - 1e-6} {
    puts "ERROR: [llength $targets] pins do not fit between $low and $high um"
    exit 1
  }
  return $positions
}

# Return the coordinate of the pin of its port's partition that a port connects to, if any.
proc partition_target {bterm port axis} {
  set net [$bterm getNet]
  if {$net eq "NULL" || $port < 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::partition_master
        && [regexp $::partition_pattern [$inst getName] -> number] && $number == $port} {
      set box [$iterm getBBox]
      if {$axis eq "y"} {
        return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return ""
}

# Place a scan port beside the partition that it serves
# A partition's chain ports stack up from its upper edge, where its own scan pins are, ordered by those
# pins from the left so that the wires do not cross. The top's chain ports named in the settings stack
# above them and run on through the channel to their flops. The result is the edge position and the
# order, or nothing for a scan port that stays on the band's edge.
proc scan_target {name} {
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction bit]} {
    return ""
  }
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::partition_master} {
        set box [$iterm getBBox]
        return [list [microns [[$inst getBBox] yMax]] [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
      }
    }
  }
  if {[dict exists $::scan_pin_partitions $bit]} {
    foreach inst $::partitions {
      if {[regexp $::partition_pattern [$inst getName] -> number] && $number == [dict get $::scan_pin_partitions $bit]} {
        return [list [microns [[$inst getBBox] yMax]] [expr {1000.0 + $bit + ($direction eq "out" ? 0.5 : 0)}]]
      }
    }
  }
  return ""
}

# Place the core clock in the middle of the column
# The core clock port enters in the channel below the partition that the settings name, so that its
# trunks to the partitions' clock pins, which lead the top's flops by the partitions' own insertion, are
# short. The band's trunks run down the switch strip from there.
proc clock_target {name} {
  if {$name ne "core_clk" || ![info exists ::core_clock_partition]} {
    return ""
  }
  foreach inst $::partitions {
    if {[regexp $::partition_pattern [$inst getName] -> number] && $number == $::core_clock_partition} {
      return [expr {[microns [[$inst getBBox] yMin]] - $::partition_channel / 2.0}]
    }
  }
  return ""
}

# sort the ports into groups
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set matched 0
  foreach group $pin_groups {
    lassign $group pattern side layer
    if {[regexp $pattern $name -> port]} {
      if {![info exists port] || $port eq ""} {
        set port -1
      }
      dict lappend groups $side [list $name $layer $port]
      set matched 1
      unset port
      break
    }
  }
  if {!$matched} {
    puts "ERROR: port $name belongs to no pin group"
    exit 1
  }
}

proc place_on_edge {side names layer positions} {
  global pin_length pin_width notch_x notch_y
  foreach name $names position $positions {
    switch $side {
      left {
        set location [list [expr {$pin_length / 2}] $position]
        set size [list $pin_length $pin_width]
      }
      notch_vertical {
        set location [list [expr {$notch_x - $pin_length / 2}] $position]
        set size [list $pin_length $pin_width]
      }
      notch_horizontal {
        set location [list $position [expr {$notch_y - $pin_length / 2}]]
        set size [list $pin_width $pin_length]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
}

# Align the switch and MAC ports with the partition pins that they feed, so that each crosses
# the switch strip or the top channel as one straight wire on its layer, in port order.
foreach side {left notch_vertical} {
  set targeted {}
  set free {}
  foreach entry [dict get $groups $side] {
    lassign $entry name layer port
    set target [partition_target [$block findBTerm $name] $port y]
    set scan_target [scan_target $name]
    set clock_target [clock_target $name]
    if {$target ne ""} {
      lappend targeted [list $name $layer $target 0]
    } elseif {$clock_target ne ""} {
      lappend targeted [list $name $layer $clock_target 0]
    } elseif {$scan_target ne ""} {
      lappend targeted [list $name $layer {*}$scan_target]
    } else {
      lappend free [list $name $layer $port]
    }
  }

  # Spread a port's pins that reach no partition pin directly over its partition's height.
  foreach port [lsort -unique [lmap entry $free {lindex $entry 2}]] {
    if {$port < 0} continue
    set entries [lsort -dictionary -index 0 [lsearch -all -inline -index 2 $free $port]]
    foreach inst $partitions {
      if {[regexp $partition_pattern [$inst getName] -> number] && $number == $port} {
        set bottom [microns [[$inst getBBox] yMin]]
        set top [microns [[$inst getBBox] yMax]]
      }
    }
    set spread [expr {($top - $bottom) / ([llength $entries] + 1)}]
    foreach entry $entries {
      lappend targeted [list [lindex $entry 0] [lindex $entry 1] [expr {$top - ([lsearch -exact $entries $entry] + 1) * $spread}] 0]
    }
    puts "spread [llength $entries] $side pins of port $port that reach no partition pin"
  }
  set free [lsearch -all -inline -index 2 $free -1]
  foreach layer [lsort -unique [lmap entry $targeted {lindex $entry 1}]] {
    set entries [lsort -real -index 2 [lsort -real -index 3 [lsearch -all -inline -index 1 $targeted $layer]]]
    lassign [track_grid $layer y] origin pitch
    set step [expr {$pitch * $pin_spacing_tracks}]
    set low [expr {$side eq "left" ? $notch_y : $notch_y + $pitch}]
    set high [expr {$die_height - $core_margin}]
    set positions [legalize [lmap entry $entries {lindex $entry 2}] $low $high $step $origin]
    place_on_edge $side [lmap entry $entries {lindex $entry 0}] $layer $positions
    puts "placed [llength $entries] $side pins on $layer aligned with the partitions"
  }
  set ::free_pins($side) $free
}

# The clock and reset enter from the switch core between the column and the band, so that the
# tree's branches to the partitions and to the banks start from one point. Scan and test pins
# follow below them on the band's edge, which carries no stream ports.
set free [lsort -dictionary -index 0 $free_pins(left)]
set ordered {}
foreach group $pin_groups {
  foreach entry $free {
    if {[regexp [lindex $group 0] [lindex $entry 0]] && [lsearch -exact $ordered $entry] < 0} {
      lappend ordered $entry
    }
  }
}
if {[llength $ordered] > 0} {
  set layer [lindex $ordered 0 1]
  lassign [track_grid $layer y] origin pitch
  set step [expr {$pitch * $pin_spacing_tracks}]
  set start [expr {$notch_y - $band_top_gap / 2}]
  set targets {}
  set clock_gap 0
  foreach entry $ordered {
    lappend targets [expr {$start - [llength $targets] * $step - $clock_gap}]
    if {[lindex $entry 0] in {core_clk core_rst_n}} {
      set clock_gap [expr {$clock_gap + 10 * $step}]
    }
  }
  set targets [lreverse $targets]
  set names [lreverse [lmap entry $ordered {lindex $entry 0}]]
  set positions [legalize $targets $core_margin $notch_y $step $origin]
  place_on_edge left $names $layer $positions
  puts "placed [llength $names] clock, reset and test pins on the left edge"
}
if {[llength $free_pins(notch_vertical)] > 0} {
  puts "ERROR: MAC edge ports without a port number: [lmap entry $free_pins(notch_vertical) {lindex $entry 0}]"
  exit 1
}

# Give each port an equal slot of the notch's lower edge, port 0 at the left, with its clock and
# reset first, then its received and transmitted words.
set slot_width [expr {($die_width - $core_margin - $notch_x) / $ports}]
for {set port 0} {$port < $ports} {incr port} {
  set entries [lsearch -all -inline -index 2 [dict get $groups notch_horizontal] $port]
  set names {}
  foreach pattern [list "^pcs_clk$port\$" "^pcs_rst_n$port\$" "^pcs${port}_ctl_rx_" "^pcs${port}_ctl_tx_"] {
    foreach entry [lsort -dictionary -index 0 $entries] {
      if {[regexp $pattern [lindex $entry 0]]} {
        lappend names [lindex $entry 0]
      }
    }
  }
  if {[llength $names] != [llength $entries]} {
    puts "ERROR: unordered PCS pins of port $port"
    exit 1
  }
  set layer [lindex $entries 0 1]
  lassign [track_grid $layer x] origin pitch
  set step [expr {$pitch * $pin_spacing_tracks}]
  set center [expr {$notch_x + ($port + 0.5) * $slot_width}]
  set first [expr {$center - ([llength $names] - 1) * $step / 2}]
  set targets [lmap name $names {expr {$first + [lsearch -exact $names $name] * $step}}]
  set low [expr {$notch_x + $port * $slot_width + $pitch}]
  set positions [legalize $targets $low [expr {$low + $slot_width - 2 * $pitch}] $step $origin]
  place_on_edge notch_horizontal $names $layer $positions
  puts "placed [llength $names] PCS pins of port $port on $layer"
}
