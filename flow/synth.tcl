# Logic synthesis

yosys -import

set level $::env(LEVEL)
set root [file normalize [file dirname [info script]]/..]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$root/build/$level"}]
file mkdir $out
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM

# Collect the slow-corner libraries
# The first threshold voltage gives the flops, ties and buffers.
set vts {LVT RVT SLVT}
set libs {}
foreach vt $vts {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach family {AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120} {
    lappend libs $lib_dir/asap7sc7p5t_[string map [list % $vt] $family].lib.gz
  }
}
set flop_lib [lindex $libs 0]
set macros {fakeram7_256x32 fakeregfile_64x64 fakeram7_256x256}

# Bar cells that the flow cannot use
# DFFHQx4 has no scan twin, and no scan flop has an asynchronous reset.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFASRHQN* DFFL* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Read cell and macro views as black boxes
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}
foreach macro $macros {
  read_liberty -lib -overwrite $lib_dir/$macro.lib
}

# Read the RTL
# The top keeps the partition as a black box, which is hardened on its own.
set files [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : [lsort [glob $root/rtl/*.sv]]}]
set slang_args [list --top $level --ignore-assertions]
foreach macro $macros {
  lappend slang_args --blackboxed-module $macro
}
if {$level eq "llr_top"} {
  lappend slang_args --blackboxed-module llr_port
}
read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $level

# Drop parameters from the partition's black boxes
# The partition is hardened with its defaults, and its instances must read as plain cells.
if {$level eq "llr_top"} {
  set parameters {}
  foreach line [split [tee -q -s result.string dump t:llr_port] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> parameter]} {
      dict set parameters $parameter 1
    }
  }
  foreach parameter [dict keys $parameters] {
    setparam -unset $parameter t:llr_port
  }
}

# Map memories to flops
# This runs ahead of synth because its opt_mem drops a memory's constant bits, and memory_map would then
# number the remaining bits afresh under the names of other RTL bits.
yosys proc
memory_collect
memory_map

# Elaborate and flatten the level
synth -top $level -flatten -noabc -run :fine
synth -top $level -flatten -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# Keep register names
splitnets
yosys rename -wire t:*DFF*

# Map flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for 1.0 GHz at the slow corner
set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}

# Map with &nf, and size against 880 ps
# The classic map recovers area up to the delay of the slowest net, which before buffering is a reset or
# select net of thousands of loads, and it left ripple chains in counters. Against the full period, sizing
# stopped at 970 ps. 880 ps gives the same cells and area, a worst path of 870 ps in ABC's estimate, and
# 0.3 points more SLVT cells.
setundef -zero
abc -script "+strash;&get -n;&fraig -x;&put;scorr;dc2;strash;&get -n;&dch -f;&nf {D};&put;topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D};stime -c" {*}$liberty_args {*}$dont_use_args -constr $constr -D 880

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Count cells
proc count_cells {args} {
  set found [string trim [tee -q -s result.string select -list {*}$args]]
  return [expr {$found eq "" ? 0 : [llength [split $found "\n"]]}]
}
tee -o $out/synth_stat.txt stat {*}$liberty_args
set cells [count_cells t:*_ASAP7_75t_*]
set logic [expr {$cells - [count_cells t:BUF*_ASAP7_75t_* t:HB*_ASAP7_75t_* t:TIE*_ASAP7_75t_*]}]
set flops [count_cells t:DFF*_ASAP7_75t_*]
set slvt [count_cells t:*_ASAP7_75t_SL]
set slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
set report [open $out/synth_cells.txt w]
puts $report "level $level"
puts $report "cells $cells"
puts $report "cells_without_buffers_ties $logic"
puts $report "flops $flops"
puts $report "slvt_cells $slvt"
puts $report "slvt_pct $slvt_pct"
close $report
puts "synth: $level $cells cells, $logic without buffers and ties, $flops flops, SLVT $slvt_pct%"
if {$slvt_pct > 28.0} {
  puts "synth: warning, SLVT cells exceed 28% of the cells"
}

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
