source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_OPTIONS)

set platform $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

set vt_tags {L R SL}
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeregfile_128x64.lef

# slow corner: SS, 0.63 V, 100 C
set slow_lib_files {}
foreach vt {LVT RVT SLVT} {
  lappend slow_lib_files \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_lib_files $platform/lib/NLDM/fakeregfile_128x64.lib

proc read_libraries {} {
  foreach lib $::slow_lib_files {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc open_stage {name} {
  read_libraries
  read_db [file join $::layout_dir $name.odb]
  read_constraints
}

proc save_stage {name} {
  write_db [file join $::layout_dir $name.odb]
}

# scan twin of a plain flop, or nothing for a flop without one
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x${drive}_$suffix
  }
  return ""
}

# an instance name with its escapes removed
proc plain_name {name} {
  return [string map {\\ ""} $name]
}
