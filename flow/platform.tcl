# ASAP7 platform views

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set platform_vts {L R SL}
set platform_macros {fakeram7_256x32 fakeregfile_64x64 fakeram7_256x256}
set platform_site asap7sc7p5t

set_thread_count 4

# Read the technology and cell LEFs once, ahead of the first database
if {[[ord::get_db] getTech] eq "NULL" || [llength [[ord::get_db] getLibs]] == 0} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $platform_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $platform_macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Read Liberty for each corner
# The macros ship one typical view, which serves both corners and gets its own derate in the SDC. Reading
# it for the second corner warns that the library exists, and the corner still gets its arcs.
source $platform_dir/liberty_suppressions.tcl
set corner_process {slow SS typical TT fast FF}
set platform_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set lib_dir $platform_dir/lib/NLDM
define_corners {*}$platform_corners
foreach corner $platform_corners {
  set process [dict get $corner_process $corner]
  foreach vt $platform_vts {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  foreach macro $platform_macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Bar cells and set RC on the linked design
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by the flow alone. The resizer and
# the parasitics estimate keep these settings for a linked design only, so a stage that links its own
# netlist calls this proc after link_design.
proc platform_design_setup {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_ASAP7_75t_*}]
  source $::platform_dir/setRC.tcl
}
if {[[ord::get_db] getChip] ne "NULL"} {
  platform_design_setup
}
