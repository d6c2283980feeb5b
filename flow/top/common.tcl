# Top flow procedures

source flow/settings/llr_top.tcl
foreach {variable name} {netlist TOP_NETLIST partition_lef PORT_LEF partition_libs PORT_LIBS} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}
set build_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/llr_top"}]
file mkdir $build_dir

proc require_file {path} {
  if {![file exists $path]} {
    puts "ERROR: missing $path"
    exit 1
  }
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snap down to a grid of step microns measured from origin microns.
proc snap {value step {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value step {origin 0.0}} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc find_instances {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc read_partition_views {} {
  global partition_libs partition_master
  foreach {corner path} $partition_libs {
    if {[lsearch $::platform_corners $corner] < 0} continue
    if {[file exists $path]} {
      read_liberty -corner $corner $path
    } else {
      puts "WARNING: no $corner timing model of $partition_master ($path), timed as a black box"
    }
  }
}

# Write a stage's figures, one name and value a line.
proc write_figures {stage figures} {
  set channel [open $::build_dir/$stage.txt w]
  foreach {name value} $figures {
    puts $channel "$name $value"
  }
  close $channel
  puts "$stage: $figures"
}
