source flow/kit.tcl

set design $::env(DESIGN)
set out $::env(OUT)
set_thread_count $::env(NUM_THREADS)

# Hardened blocks come as LEF and one Liberty file per corner: BLOCK_VIEWS/NAME.lef, NAME_CORNER.lib.
proc read_physical_views {} {
  global kit_tech_lef kit_cell_lefs kit_macros
  read_lef $kit_tech_lef
  foreach lef $kit_cell_lefs {
    read_lef $lef
  }
  foreach macro $kit_macros {
    read_lef [kit_macro_lef $macro]
  }
  foreach block $::env(BLOCKS) {
    read_lef $::env(BLOCK_VIEWS)/$block.lef
  }
}

proc read_timing_views {corners} {
  global kit_macros kit_dir
  source $kit_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [kit_cell_libs $corner] {
      read_liberty {*}$corner_args $lib
    }
    foreach macro $kit_macros {
      read_liberty {*}$corner_args [kit_macro_lib $macro]
    }
    foreach block $::env(BLOCKS) {
      read_liberty {*}$corner_args $::env(BLOCK_VIEWS)/${block}_$corner.lib
    }
  }
}

# A stage opens the previous stage's database at the slow corner.
proc open_stage {stage} {
  global out
  read_db $out/$stage.odb
  read_timing_views SS
}

# A constraint that names nothing stops the flow, since it would leave its paths at the default.
proc read_mode {mode} {
  global design
  tee -variable messages "read_sdc constraints/$design.$mode.sdc"
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
  if {$unmatched} {
    error "constraints/$design.$mode.sdc: $unmatched constraints match nothing"
  }
}

proc set_parasitic_estimates {} {
  source $::kit_dir/setRC.tcl
}

# Full adders, majority cells and every cell with six or more signal pins get one free site on each
# side. The placers do not keep padding in the database, so every placing stage sets it again.
proc pad_crowded_cells {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} continue
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      set name [$master getName]
      if {[string match FA* $name] || [string match MAJ* $name] || $signals >= 6} {
        lappend masters $name
      }
    }
  }
  set_placement_padding -masters $masters -left 1 -right 1
  return $masters
}

# A macro must lie inside the core, on the manufacturing grid, fixed, and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {, }]"
  }
}

# Every supply pin of every instance is on a supply net.
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are unconnected, first [lindex $loose 0]"
  }
}

# Every endpoint and port is timed.
proc check_constrained {} {
  tee -variable unconstrained -quiet "check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay"
  if {[string trim $unconstrained] ne ""} {
    error "unconstrained endpoints or ports:\n$unconstrained"
  }
}
