define_pdn_grid -name core -voltage_domains CORE -pins M9

# RAILS
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# STRAPS
# M5 feeds the rails of the strip and the node cache column. M8 and M9 cover the whole die, and the
# narrow M7 and M6 straps between them are added after pdngen.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMS AND REGISTER FILES
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# The M5 straps end 2 um short of the slices' south edge, where the wires to the slices' pins jog on
# M5. Ending at the outline, they left 328 shorts and spacing faults after T22's 12th iteration of
# detailed routing, all at the straps' ends. An obstruction holds them off while pdngen runs. It ends
# 1.8 um below the edge, so that the straps still cover the VSS rail of the last row, 2.016 um below
# it, with the enclosure of their via stacks: at 2.0 um that rail lost its stacks under all four slices
# (23 against 110 on the rails below) and run T32's sign-off read 21.9% of static drop on VSS there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_out [expr {round(1.8 * $dbu)}]
set strap_stops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(BLOCKS)} continue
  set box [$inst getBBox]
  lappend strap_stops [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    [$box xMin] [expr {[$box yMin] - $keep_out}] [$box xMax] [$box yMin]]
}

pdngen -skip_trim

foreach obstruction $strap_stops {
  odb::dbObstruction_destroy $obstruction
}

# REGISTER FILE STRAPS
# The register files' supply is eighteen M4 bars per net across each file, and the core's M5 straps at
# a 5.4 um pitch cross a file once or twice: run T33e's sign-off read 3.33% of static drop on VDD at
# the ten files against 2%, and 1.1% at the worst standard cell. Each file gets its own M5 straps, as
# wide as the core's, one net every 0.54 um in turn on the M5 track grid, each with two VIA45 cuts 58
# nm apart (as pdngen puts them on the core's straps) on every bar of its net. A strap keeps 72 nm,
# the wide-metal spacing, from any other supply strap. The M6 straps reach them through connect_layers
# below. With such straps every 1.08 um per net over T33e's files, a drop what-if read 1.58%.
proc add_regfile_straps {master_name step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set m5 [$tech findLayer M5]
  set via [$tech findVia VIA45]
  set grid [$block findTrackGrid $m5]
  lassign [$grid getGridPatternX 0] track_origin track_count track_pitch
  set half_width [expr {round(0.06 * $dbu)}]
  set keep [expr {2 * $half_width + round(0.072 * $dbu)}]
  set cut_offset [expr {round(0.029 * $dbu)}]
  set step [expr {round($step * $dbu)}]
  # Centres of the supply straps already on M5.
  set taken {}
  foreach net_name {VDD VSS} {
    foreach shape [supply_shapes $net_name M5] {
      lassign $shape x0 y0 x1 y1
      lappend taken [list [expr {($x0 + $x1) / 2}] $y0 $y1]
    }
  }
  set straps 0
  set cuts 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    set bars {}
    foreach net_name {VDD VSS} {
      set iterm [$inst findITerm $net_name]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M4"} continue
          dict lappend bars $net_name [placed_box $inst [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        }
      }
    }
    # The bars of both nets span the same width; straps stay inside it.
    lassign [lindex [dict get $bars VDD] 0] bar_x0 - bar_x1 -
    set low [expr {$bar_x0 + $half_width}]
    set high [expr {$bar_x1 - $half_width}]
    set index 0
    for {set target $low} {$target <= $high} {incr target $step} {
      set net_name [lindex {VDD VSS} [expr {$index % 2}]]
      incr index
      set track [expr {int(ceil(double($target - $track_origin) / $track_pitch))}]
      set center [expr {$track_origin + $track * $track_pitch}]
      if {$center > $high} continue
      set clear 1
      foreach strap $taken {
        lassign $strap x y0 y1
        if {abs($x - $center) < $keep && $y1 > [$box yMin] && $y0 < [$box yMax]} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
      odb::dbSBox_create $wire $m5 [expr {$center - $half_width}] [$box yMin] [expr {$center + $half_width}] [$box yMax] STRIPE
      lappend taken [list $center [$box yMin] [$box yMax]]
      incr straps
      foreach bar [dict get $bars $net_name] {
        lassign $bar - y0 - y1
        set y [expr {($y0 + $y1) / 2}]
        odb::dbSBox_create $wire $via [expr {$center - $cut_offset}] $y STRIPE
        odb::dbSBox_create $wire $via [expr {$center + $cut_offset}] $y STRIPE
        incr cuts 2
      }
    }
  }
  return [list $straps $cuts]
}
lassign [add_regfile_straps fakeregfile_64x64 0.54] regfile_straps regfile_cuts
if {!$regfile_straps} {
  error "pdn_mie_top.tcl: no register file strap was added"
}
puts "Register file straps: $regfile_straps M5 straps, $regfile_cuts VIA45 cuts"

# NARROW STRAPS
# M7 runs over the whole die and meets the slices' M6 supply pins. M6 runs over the strip and the
# node cache column only, since the slices block it. M7 straps stand 1.024 um apart: at 2.048 um, run
# T30 read 2.4% of static drop at the slices' supply pins and 3.89% at the register files on the
# strip's south edge, against 2%, while signal routes used 0.19% of M7.
foreach {net slot} {VDD 1 VSS 3} {
  add_narrow_straps M7 $net $slot 1.024
  add_narrow_straps M6 $net $slot 2.048
  connect_layers $net M5 M6 VIA56
  connect_layers $net M6 M7 VIA67
  connect_layers $net M7 M8 VIA78
}

# V7 CUT PAIRS
# connect_layers puts two cuts 58 nm apart along a wide crossing, which V5 and V6 allow. A V7 cut is
# 32 nm wide and the rule deck wants 45 nm between cuts: run T30's GDS had 1,765 V7 spacing faults,
# all in these pairs. Each pair moves apart to 80 nm, 48 nm between cuts, which still lies inside both
# straps, since the narrow M7 strap runs along the pair and the M8 strap is 1.6 um wide.
proc spread_cut_pairs {via_name pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round($pitch * $dbu / 2)}]
  set pair_pitch [expr {round(0.058 * $dbu)}]
  set moved 0
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      set cuts {}
      foreach box [$wire getWires] {
        if {[$box isVia] && [$box getTechVia] ne "NULL" && [[$box getTechVia] getName] eq $via_name} {
          dict set cuts [join [$box getViaXY] ,] $box
        }
      }
      foreach key [dict keys $cuts] {
        if {![dict exists $cuts $key]} continue
        set box [dict get $cuts $key]
        lassign [split $key ,] x y
        foreach {dx dy} [list 0 $pair_pitch $pair_pitch 0] {
          set partner [join [list [expr {$x + $dx}] [expr {$y + $dy}]] ,]
          if {![dict exists $cuts $partner]} continue
          set via [$box getTechVia]
          set mid_x [expr {$x + $dx / 2}]
          set mid_y [expr {$y + $dy / 2}]
          odb::dbSBox_destroy [dict get $cuts $partner]
          odb::dbSBox_destroy $box
          dict unset cuts $partner
          dict unset cuts $key
          set step_x [expr {$dx ? $half : 0}]
          set step_y [expr {$dy ? $half : 0}]
          odb::dbSBox_create $wire $via [expr {$mid_x - $step_x}] [expr {$mid_y - $step_y}] STRIPE
          odb::dbSBox_create $wire $via [expr {$mid_x + $step_x}] [expr {$mid_y + $step_y}] STRIPE
          incr moved
          break
        }
      }
    }
  }
  return $moved
}
set spread [spread_cut_pairs VIA78 0.080]
if {!$spread} {
  error "pdn_mie_top.tcl: no VIA78 cut pair found to spread"
}
puts "V7 cut pairs spread to 80 nm: $spread"
