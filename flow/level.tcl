# Level setup for the stages from the clock tree on

# Read the platform, the level's settings and, at the top, the partition's timing views
proc level_setup {} {
  global root level
  uplevel #0 [list source $root/flow/platform.tcl]
  uplevel #0 [list source $root/flow/settings/$level.tcl]
  uplevel #0 [list source $root/flow/settings/clock_and_route.tcl]
  uplevel #0 [list source $root/flow/settings/${level}_route.tcl]
  if {[info exists ::partition_libs]} {
    foreach {corner path} $::partition_libs {
      if {[lsearch $::platform_corners $corner] < 0} continue
      if {![file exists $root/$path]} {
        error "level: missing timing view $path"
      }
      read_liberty -corner $corner $root/$path
    }
  }
}

# Read the functional constraints with the trees built
# The flow leaves the scan enable free, so that shift paths also get hold repair.
proc level_constraints {} {
  global root level
  set ::scan_en_free 1
  set ::clock_tree_built 1
  read_sdc $root/constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
}

# Read a routed layout's SPEF for every corner
# Extraction annotates one corner in its session, and the slow corner was left with pin loads only (run
# P15: the flow timed +83.4 ps where signoff found -84.1 ps). The kit has one set of rules, so the same
# SPEF serves each corner.
proc level_read_spef {spef} {
  foreach corner $::platform_corners {
    read_spef -corner $corner $spef
  }
}

# Extract a routed database in a session of its own
# Extraction also drops the detailed router's patches from its session's database, so a session that
# writes or routes its database again takes its parasitics from a second session.
proc level_extract {odb spef} {
  global root level build
  exec env LEVEL=$level BUILD=$build EXTRACT_DB=$odb EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit -threads 4 $root/flow/extract.tcl >@ stdout 2>@ stderr
  level_read_spef $spef
}

proc level_figures {stage} {
  global build
  set figures [open $build/$stage.txt w]
  puts $figures [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $figures [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $figures [format "hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $figures
  puts "$stage: [string map {\n {, }} [string trim [read [open $build/$stage.txt]]]]"
}

# Repair hold with the hold buffers, and bar them again for every other repair
proc level_repair_hold {margin} {
  set cells [get_lib_cells [lmap cell $::hold_buffer_cells {string cat */ $cell}]]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
}
