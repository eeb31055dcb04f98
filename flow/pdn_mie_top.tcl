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
