# ASAP7 views shared by every stage
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

set kit_flavours {L R SL}
set kit_corners {SS TT FF}
set kit_corner_role {SS slow TT typical FF fast}

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach flavour $kit_flavours {
  lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# MACROS
set kit_macros {fakeram_256x128 fakeram7_128x64 fakeram7_256x32 fakeregfile_64x64}

proc kit_cell_libs {corner {flavours {}}} {
  global kit_lib_dir kit_flavours
  if {$flavours eq ""} { set flavours $kit_flavours }
  set files {}
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $kit_lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date.lib.gz
    }
    lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# Only typical views exist for the macros, so every corner reads the same file.
proc kit_macro_lib {macro} {
  return $::kit_lib_dir/$macro.lib
}

proc kit_macro_lef {macro} {
  return $::kit_dir/lef/$macro.lef
}

# CELL CHOICES
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set kit_clock_gate ICGx1_ASAP7_75t_R
set kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low {TIELOx1_ASAP7_75t_L L}
set kit_buffer {BUFx2_ASAP7_75t_L A Y}
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_L
