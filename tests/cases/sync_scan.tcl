# Scan input of a synchronizer first stage

set root [file normalize [file dirname [info script]]/../..]

proc check_fail {message} {
  puts "FAIL sync_scan: $message"
  exit 1
}

# Read the mode and its SDC
foreach name {SYNC_MODE SYNC_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail "$name is not given"
  }
}
set mode $::env(SYNC_MODE)
set sdc_file $::env(SYNC_SDC)
if {![file isfile $sdc_file]} {
  check_fail "$sdc_file does not exist"
}

# Read the slow and fast Liberty
# The SDC derates the macros by name, so their typical views are read for both corners. The second read
# warns that the library exists (1140), and the corner still gets its arcs.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
suppress_msg 1140
foreach {corner process} {slow SS fast FF} {
  foreach path [list $lib_dir/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz \
      $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_64x64.lib] {
    if {![file isfile $path]} {
      check_fail "Liberty $path does not exist"
    }
    if {[catch {read_liberty -corner $corner $path} message]} {
      check_fail "cannot read $path: $message"
    }
  }
}

# Link the netlist and read the SDC
read_verilog $root/tests/cases/sync_scan.v
if {![link_design llr_port]} {
  check_fail "cannot link tests/cases/sync_scan.v"
}
if {[catch {read_sdc $sdc_file} message]} {
  check_fail "cannot read $sdc_file: $message"
}
puts "sync_scan: read $sdc_file in the $mode mode"

set first_stage {u_ctl_in_crossing.u_wr_gray_sync.meta[0]}
set scan_input [get_pins "$first_stage/SI"]
set data_input [get_pins "$first_stage/D"]

# Report a check into a pin at one corner
proc check_text {side pin corner} {
  sta::redirect_string_begin
  report_checks -path_delay $side -to $pin -corner $corner -digits 2
  return [sta::redirect_string_end]
}

# Require a hold and a setup check of the clock on the scan input
set failures {}
set text [check_text min $scan_input fast]
puts $text
if {![regexp {library hold time} $text] || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
  lappend failures "no hold check on $first_stage/SI at fast"
} else {
  puts "sync_scan: $mode, hold on $first_stage/SI at fast, slack $slack ps"
}
set text [check_text max $scan_input slow]
puts $text
if {![regexp {library setup time} $text] || [regexp {max_delay} $text]} {
  lappend failures "no setup check of the period on $first_stage/SI at slow"
} else {
  puts "sync_scan: $mode, setup on $first_stage/SI at slow against the period"
}

# Require the crossing into D to keep its bound and lose its hold check
set text [check_text max $data_input slow]
puts $text
if {![regexp {max_delay} $text]} {
  lappend failures "the crossing into $first_stage/D has no maximum delay"
} else {
  puts "sync_scan: $mode, crossing into $first_stage/D bounded by its maximum delay"
}
set text [check_text min $data_input fast]
puts $text
if {![regexp {No paths found} $text]} {
  lappend failures "the crossing into $first_stage/D keeps a hold check"
} else {
  puts "sync_scan: $mode, crossing into $first_stage/D has no hold check"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL sync_scan: $mode: $failure"
  }
  exit 1
}
puts "PASS sync_scan: $mode, the scan input of $first_stage is timed and its crossing is excepted"
