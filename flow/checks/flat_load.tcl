# Flat timing load for sta

set root [file normalize [file dirname [info script]]/../..]
set flat_start [clock seconds]

proc check_fail {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

# Collect the faults that leave the timing untrustworthy, and report the rest all the same
set flat_faults {}
proc flat_fault {message} {
  lappend ::flat_faults $message
  puts "$::check_name: fault: $message"
}

proc flat_progress {message} {
  puts [format "%s: %s (%d s)" $::check_name $message [expr {[clock seconds] - $::flat_start}]]
}

proc flat_env {name} {
  return [expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}]
}

# Read the inputs
# The top's netlist and SPEF are given together, or neither for the partition alone.
set flat_corner [flat_env FLAT_CORNER]
set corner_process {slow SS fast FF typical TT}
if {![dict exists $corner_process $flat_corner]} {
  check_fail "FLAT_CORNER is '$flat_corner', not one of [dict keys $corner_process]"
}
set top_netlist [flat_env FLAT_TOP_NETLIST]
set top_spef [flat_env FLAT_TOP_SPEF]
set port_netlist [flat_env FLAT_PORT_NETLIST]
set port_spef [flat_env FLAT_PORT_SPEF]
if {($top_netlist eq "") != ($top_spef eq "")} {
  check_fail "FLAT_TOP_NETLIST and FLAT_TOP_SPEF go together"
}
foreach name {FLAT_PORT_NETLIST FLAT_PORT_SPEF FLAT_OUT} {
  if {[flat_env $name] eq ""} {
    check_fail "$name is not given"
  }
}
foreach path [list $top_netlist $top_spef $port_netlist $port_spef] {
  if {$path ne "" && ![file isfile $path]} {
    check_fail "$path does not exist"
  }
}
set flat_design [expr {$top_netlist eq "" ? "llr_port" : "llr_top"}]
set flat_out [file normalize [flat_env FLAT_OUT]]
file mkdir $flat_out
set unannotated_limit [flat_env FLAT_UNANNOTATED_MAX]
if {$unannotated_limit eq ""} {
  set unannotated_limit 0
}
set thread_count [flat_env FLAT_THREADS]
sta::set_thread_count [expr {$thread_count eq "" ? 3 : $thread_count}]
flat_progress "$flat_design at $flat_corner"

# Read Liberty for the corner
# The file names and the silenced warning (timing groups from output ports) follow flow/platform.tcl. The
# macros ship one typical view, which serves every corner.
set platform_dir [expr {[flat_env PLATFORM_DIR] ne "" ? [flat_env PLATFORM_DIR] : "[flat_env FLOW_HOME]/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set process [dict get $corner_process $flat_corner]
set macro_masters {fakeram7_256x32 fakeregfile_64x64 fakeram7_256x256}
set lib_files {}
foreach vt {L R SL} {
  lappend lib_files $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach macro $macro_masters {
  lappend lib_files $lib_dir/$macro.lib
}
suppress_msg 1212
foreach path $lib_files {
  if {![file isfile $path]} {
    check_fail "Liberty $path does not exist"
  }
  if {[catch {read_liberty $path} message]} {
    check_fail "cannot read $path: $message"
  }
}
flat_progress "read [llength $lib_files] Liberty files"

# Read and link the netlists
# The partition is linked as its netlist, so that no timing view of it is read.
foreach path [list $top_netlist $port_netlist] {
  if {$path ne "" && [catch {read_verilog $path} message]} {
    check_fail "cannot read $path: $message"
  }
}
if {[catch {link_design $flat_design} message] || !$message} {
  check_fail "cannot link $flat_design: $message"
}

# Count the leaf cells and find the black boxes
# link_design makes a black box of every cell that no Liberty or module defines, with a warning only.
# Taps, fill and decap have no Liberty and no connection, and are counted apart.
set leaf_count 0
set physical_count 0
set black_boxes {}
set flat_partitions {}
set flat_macros {}
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} {
    if {[[$inst cell] name] eq "llr_port"} {
      lappend flat_partitions [get_full_name $inst]
    }
    continue
  }
  if {[$inst liberty_cell] ne "NULL"} {
    incr leaf_count
    if {[[$inst cell] name] in $macro_masters} {
      lappend flat_macros $inst
    }
    continue
  }
  set connected 0
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} {
      set connected 1
    }
  }
  $pins finish
  if {$connected} {
    lappend black_boxes "[get_full_name $inst] ([[$inst cell] name])"
  } else {
    incr physical_count
  }
}
if {[llength $black_boxes]} {
  flat_fault "[llength $black_boxes] connected cells not linked, first [lrange $black_boxes 0 4]"
}
if {$flat_design eq "llr_top" && [llength $flat_partitions] == 0} {
  flat_fault "no instance of llr_port in $top_netlist"
}
set flat_partitions [lsort -dictionary $flat_partitions]
flat_progress "linked $flat_design, $leaf_count cells and $physical_count physical-only cells, partitions: [expr {[llength $flat_partitions] ? $flat_partitions : {none}}]"

# Read the parasitics of each level
# The partition's SPEF is read once for each copy, under the copy's path.
set spef_reads [expr {$top_spef eq "" ? [list [list $port_spef]] : [list [list $top_spef]]}]
foreach partition $flat_partitions {
  lappend spef_reads [list $port_spef -path $partition]
}
foreach spef_read $spef_reads {
  set path [lindex $spef_read 0]
  if {[catch {read_spef {*}[lrange $spef_read 1 end] $path} message]} {
    check_fail "cannot read $path: $message"
  }
}
flat_progress "read parasitics"

# Read the level's functional constraints with the trees built
set ::clock_tree_built 1
set sdc_file $root/constraints/$flat_design.func.sdc
if {[catch {read_sdc $sdc_file} message]} {
  check_fail "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]
flat_progress "read $sdc_file"

# Repeat the partition's exceptions in each copy
# The top's SDC times the partition through its timing view. Flat, the partition's own synchronizers,
# FIFO words and macro derates need the exceptions of its SDC again, with the copy's PCS clock in place
# of pcs_clk. The count below must follow that SDC. The top's bounds to the partitions' reset pins name
# hierarchical pins here, which OpenSTA drops with warning 1551, and the first pair of each copy takes
# their place.
if {$flat_design eq "llr_top"} {
  set port_sdc $root/constraints/llr_port.func.sdc
  set channel [open $port_sdc]
  set exception_count [llength [regexp -all -inline -line \
    {^\s*(?:set_max_delay|set_false_path|set_multicycle_path|set_disable_timing|set_clock_groups|set_timing_derate .*get_lib_cells)} \
    [read $channel]]]
  close $channel
  if {$exception_count != 12} {
    flat_fault "$port_sdc has $exception_count exceptions and derates, the flat load repeats 12"
  }

  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
  foreach partition $flat_partitions {
    # Find the copy's PCS clock, named after its port number
    if {![regexp {([0-9]+)$} $partition -> number] || [llength [get_clocks -quiet pcs_clk$number]] == 0} {
      flat_fault "no PCS clock for $partition"
      continue
    }
    set copy_pcs [get_clocks pcs_clk$number]
    set copy_clock_net [[[get_pins $partition/pcs_clk] term] net]
    set copy_clock_pin [lindex [get_pins -quiet -of_objects $copy_clock_net -filter "direction == input"] 0]
    set copy_clock_names {}
    if {$copy_clock_pin ne ""} {
      foreach clock [get_property $copy_clock_pin clocks] {
        lappend copy_clock_names [get_property $clock name]
      }
    }
    if {[lsearch $copy_clock_names pcs_clk$number] < 0} {
      flat_fault "pcs_clk$number does not reach $partition/pcs_clk"
    }

    # Except the first stages' D pins alone, so that their scan inputs stay timed
    # An empty list would turn each exception below into one from the whole clock.
    set copy_sync [get_pins -quiet $partition/*.meta*/D]
    if {[llength $copy_sync] == 0} {
      flat_fault "no synchronizer first stage in $partition"
      continue
    }
    set_max_delay 1000 -ignore_clock_latency -through [get_pins "$partition/core_rst_n $partition/pcs_rst_n"] -to $copy_sync
    set_false_path -hold -through [get_pins "$partition/core_rst_n $partition/pcs_rst_n"] -to $copy_sync
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $copy_sync
    set_false_path -hold -from [get_clocks core_clk] -to $copy_sync
    set_max_delay 1000 -ignore_clock_latency -from $copy_pcs -to $copy_sync
    set_false_path -hold -from $copy_pcs -to $copy_sync

    set copy_out_words [get_cells $partition/u_ctl_out_crossing.memory*]
    set copy_in_words [get_cells $partition/u_ctl_in_crossing.memory*]
    set_max_delay 1000 -ignore_clock_latency -from $copy_out_words -to $copy_pcs
    set_false_path -hold -from $copy_out_words -to $copy_pcs
    set_max_delay 1000 -ignore_clock_latency -from $copy_in_words -to [get_clocks core_clk]
    set_false_path -hold -from $copy_in_words -to [get_clocks core_clk]
  }
}

# Source the extra constraints
foreach path [flat_env FLAT_EXTRA] {
  if {![file isfile $path]} {
    check_fail "$path does not exist"
  }
  puts "$check_name: sourcing $path"
  if {[catch {uplevel #0 [list source $path]} message]} {
    check_fail "error in $path: $message"
  }
}

# Count the drivers without parasitics
# An unloaded driver (an unused input or macro output) has no wire, and is counted apart. The count stops
# well past the limit, since a missing SPEF lists every driver of its level.
set annotation_report $flat_out/annotation_$flat_corner.txt
report_parasitic_annotation -report_unannotated > $annotation_report
set channel [open $annotation_report]
set annotation [split [read $channel] "\n"]
close $channel
set counts [lsearch -all -inline -regexp $annotation {^Found \d+ (partially )?unannotated drivers}]
if {[llength $counts] != 2} {
  check_fail "no driver counts in $annotation_report"
}
set unannotated {}
set unloaded_count 0
foreach line $annotation {
  if {[llength $unannotated] > $unannotated_limit + 1000} {
    break
  }
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set loaded [$edges has_next]
    $edges finish
    if {!$loaded} {
      incr unloaded_count
      continue
    }
  }
  lappend unannotated $name
}
set unannotated_text [expr {[llength $unannotated] > $unannotated_limit + 1000 ? "over [expr {$unannotated_limit + 1000}]" : [llength $unannotated]}]
if {[llength $unannotated] > $unannotated_limit} {
  flat_fault "$unannotated_text loaded drivers without parasitics, limit $unannotated_limit, first [lrange $unannotated 0 4] (list in $annotation_report)"
}
flat_progress "$unannotated_text loaded and $unloaded_count unloaded drivers without parasitics"

proc flat_input_lines {} {
  global top_netlist top_spef port_netlist port_spef leaf_count physical_count unannotated_text unannotated_limit unloaded_count
  set lines {}
  foreach {label path} [list "top netlist" $top_netlist "top SPEF" $top_spef "partition netlist" $port_netlist \
      "partition SPEF" $port_spef "extra constraints" [flat_env FLAT_EXTRA]] {
    if {$path ne ""} {
      lappend lines [format "%-20s %s" $label $path]
    }
  }
  lappend lines [format "%-20s %d, and %d physical-only" "cells" $leaf_count $physical_count]
  lappend lines [format "%-20s %s loaded (limit %d), %d unloaded" "unannotated drivers" \
    $unannotated_text $unannotated_limit $unloaded_count]
  return $lines
}
