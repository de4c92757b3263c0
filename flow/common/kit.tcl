if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_site asap7sc7p5t
set kit_rc_rules $kit_dir/rcx_patterns.rules
set kit_tap TAPCELL_ASAP7_75t_L
set kit_macros {fakeram_256x128}

# LVT comes first, so flops and clock buffers take it
set kit_vts {LVT SLVT}

set kit_corner_tags {slow SS fast FF typical TT}

proc kit_vt_tag {vt} {
  return [string map {LVT L SLVT SL RVT R} $vt]
}

proc kit_read_lefs {} {
  global kit_dir kit_vts kit_macros
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $kit_vts {
    read_lef $kit_dir/lef/asap7sc7p5t_28_[kit_vt_tag $vt]_1x_220121a.lef
  }
  foreach macro $kit_macros {
    read_lef $kit_dir/lef/$macro.lef
  }
}

proc kit_liberty_files {corner} {
  global kit_dir kit_vts kit_macros kit_corner_tags
  set tag [dict get $kit_corner_tags $corner]
  set lib_dir $kit_dir/lib/NLDM
  set files {}
  foreach vt $kit_vts {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }

  # The SRAM has a typical view only, which serves every corner.
  foreach macro $kit_macros {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}
