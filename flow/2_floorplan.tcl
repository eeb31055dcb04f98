source flow/common.tcl

read_physical_views
read_timing_views SS
read_verilog $out/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# Standard-cell area with every flop in the scan form that the scan stage gives it.
proc placed_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

proc macro_insts {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Macro origins sit on the M4 pitch, so that their pins meet the M4 tracks.
proc snap {value {pitch 0.048}} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Tracks follow the kit, except that every fourth M6 and M7 track, counted from the die origin, is
# left to the SoC's own routes: those tracks are not made, and a blockage the width of a wire lies on
# each of them. The level's outline calls this right after the die is made.
proc make_layer_tracks {reserved_layers} {
  global kit_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  source $kit_dir/openRoad/make_tracks.tcl
  set reserved_period 0.256
  foreach layer_name {M6 M7} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$grid ne "NULL"} {
      odb::dbTrackGrid_destroy $grid
    }
  }
  foreach step {1 2 3} {
    set offset [expr {0.016 + 0.064 * $step}]
    make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $offset -y_pitch $reserved_period
    make_tracks M7 -x_offset $offset -x_pitch $reserved_period -y_offset 0.016 -y_pitch 0.064
  }

  set die [$block getDieArea]
  set wire_half [expr {round(0.016 * $dbu)}]
  set period [expr {round($reserved_period * $dbu)}]
  foreach layer_name $reserved_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set low [expr {$vertical ? [$die xMin] : [$die yMin]}]
    set high [expr {$vertical ? [$die xMax] : [$die yMax]}]
    for {set center $wire_half} {$center + $wire_half <= $high} {incr center $period} {
      if {$center - $wire_half < $low} continue
      if {$vertical} {
        odb::dbObstruction_create $block $layer [expr {$center - $wire_half}] [$die yMin] [expr {$center + $wire_half}] [$die yMax]
      } else {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$center - $wire_half}] [$die xMax] [expr {$center + $wire_half}]
      }
    }
  }
}

# OUTLINE, MACROS AND PINS
source flow/floorplan_$design.tcl
check_macros

# ROWS AND TAPS
cut_rows -halo_width_x 2 -halo_width_y 2
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# REPORT
set report [open $out/reports/2_floorplan.rpt w]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    puts $report [format "macro %-40s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
  }
}
puts $report [format "die %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $report [format "core %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "standard cells with scan %.1f um2" [placed_cell_area]]
puts $report [format "utilization %.1f %%" [expr {100 * [placed_cell_area] / ($core_area - $macro_area)}]]
close $report

write_db $out/2_floorplan.odb
