set design hle
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)
set lib_dir $build_dir/lib

# PLATFORM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_cells {fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x256 fakeram_256x128}
set macro_lefs {}
set macro_libs {}
foreach cell $macro_cells {
  lappend macro_lefs $platform_dir/lef/$cell.lef
  lappend macro_libs $platform_dir/lib/NLDM/$cell.lib
}

# Run-time copies of the kit's Liberty, unpacked by make. The flops come first and
# INVBUF last: ABC finds no inverter when INVBUF is read ahead of the other
# groups, and then crashes on outputs that need one.
proc kit_libs {vt corner} {
  set libs {}
  foreach group {SEQ AO OA SIMPLE INVBUF} {
    lappend libs [glob $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_*.lib]
  }
  return $libs
}
set slow_libs [concat [kit_libs L SS] [kit_libs SL SS]]
set fast_libs [concat [kit_libs L FF] [kit_libs SL FF]]
proc corner_libs {corner} {
  return [set ::${corner}_libs]
}

# The macros have one typical view. A session with both corners loaded reads it
# twice, the second time from a run-time copy under another library name.
proc corner_macro_libs {corner} {
  if {$corner eq "slow"} {
    return $::macro_libs
  }
  return [lmap cell $::macro_cells {string cat $::lib_dir/${cell}_$corner.lib}]
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG* *DC_ASAP7*}
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}

# THREADS
# Pinned, since placement and routing repeat exactly only at a fixed count.
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# STAGE SETTINGS
# Each stage reads the settings of the stages up to its own, so that a change
# to a late stage's settings reruns that stage and the ones after it only.
# Scripts outside the stages read them all.
set flow_stages {synth floorplan pdn place cts repair grt route eco}
if {![info exists settings_through]} {
  set settings_through eco
}
foreach settings_stage [lrange $flow_stages 0 [lsearch -exact $flow_stages $settings_through]] {
  source flow/settings/$settings_stage.tcl
}
