source flow/common.tcl

open_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 and M7 straps are single 32 nm wires on chosen tracks, so that they keep off the reserved tracks.
# pdngen has no via from such a wire to a wide M5 strap, so the M6 straps, their vias and the slice's
# pins are made here. Track j of either layer is centred at 16 + 64 j nm, and slot is j mod 4. The
# straps keep two rows from the core edge, where the straps below them end, and stop 0.5 um short of
# any macro that blocks their layer.
proc add_narrow_straps {layer_name net_name slot period} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set core [$block getCoreArea]
  set margin [expr {round(0.54 * $dbu)}]
  set clearance [expr {round(0.5 * $dbu)}]
  set low [expr {($vertical ? [$core xMin] : [$core yMin]) + $margin}]
  set high [expr {($vertical ? [$core xMax] : [$core yMax]) - $margin}]
  set start [expr {$vertical ? [$core yMin] : [$core xMin]}]
  set end [expr {$vertical ? [$core yMax] : [$core xMax]}]

  set blockers {}
  foreach inst [$block getInsts] {
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        lappend blockers [$inst getBBox]
        break
      }
    }
  }

  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set pitch [expr {round(0.064 * $dbu)}]
  set half [expr {round(0.016 * $dbu)}]
  set track [expr {int(ceil(double($low) / $pitch))}]
  while {$track % 4 != $slot} {
    incr track
  }
  for {set center [expr {$half + $track * $pitch}]} {$center + $half <= $high} {incr center [expr {round($period * $dbu)}]} {
    set cuts {}
    foreach box $blockers {
      set across_low [expr {$vertical ? [$box xMin] : [$box yMin]}]
      set across_high [expr {$vertical ? [$box xMax] : [$box yMax]}]
      if {$center + $half + $clearance > $across_low && $center - $half - $clearance < $across_high} {
        lappend cuts [list [expr {($vertical ? [$box yMin] : [$box xMin]) - $clearance}] [expr {($vertical ? [$box yMax] : [$box xMax]) + $clearance}]]
      }
    }
    set from $start
    foreach cut [concat [lsort -integer -index 0 $cuts] [list [list $end $end]]] {
      lassign $cut cut_low cut_high
      if {$cut_low - $from > 2 * $clearance} {
        if {$vertical} {
          odb::dbSBox_create $wire $layer [expr {$center - $half}] $from [expr {$center + $half}] $cut_low STRIPE
        } else {
          odb::dbSBox_create $wire $layer $from [expr {$center - $half}] $cut_low [expr {$center + $half}] STRIPE
        }
      }
      set from [expr {max($from, $cut_high)}]
    }
  }
}

# A box of a master in the coordinates of the block, for the orientations that macros take here.
proc placed_box {inst x0 y0 x1 y1} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MY { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    MX { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
    default { error "[$inst getName]: no supply connection for orientation [$inst getOrient]" }
  }
}

# Shapes of a net on one layer: its special wires and, for macros, their own supply pins.
proc supply_shapes {net_name layer_name} {
  set block [ord::get_db_block]
  set shapes {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $net_name]
    if {$iterm eq "NULL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        lappend shapes [placed_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Kit vias at every crossing of a net's shapes on two adjacent layers: one cut where the crossing is
# narrow, two cuts 58 nm apart along a wide lower strap.
proc connect_layers {net_name lower_name upper_name via_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set via [[ord::get_db_tech] findVia $via_name]
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set offset [expr {round(0.029 * $dbu)}]
  set wide [expr {round(0.1 * $dbu)}]
  set uppers [supply_shapes $net_name $upper_name]
  set crossings 0
  foreach lower [supply_shapes $net_name $lower_name] {
    lassign $lower lower_x0 lower_y0 lower_x1 lower_y1
    foreach upper $uppers {
      lassign $upper upper_x0 upper_y0 upper_x1 upper_y1
      set x0 [expr {max($lower_x0, $upper_x0)}]
      set y0 [expr {max($lower_y0, $upper_y0)}]
      set x1 [expr {min($lower_x1, $upper_x1)}]
      set y1 [expr {min($lower_y1, $upper_y1)}]
      if {$x0 >= $x1 || $y0 >= $y1} continue
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      if {$x1 - $x0 >= $wide} {
        odb::dbSBox_create $wire $via [expr {$x - $offset}] $y STRIPE
        odb::dbSBox_create $wire $via [expr {$x + $offset}] $y STRIPE
      } elseif {$y1 - $y0 >= $wide} {
        odb::dbSBox_create $wire $via $x [expr {$y - $offset}] STRIPE
        odb::dbSBox_create $wire $via $x [expr {$y + $offset}] STRIPE
      } else {
        odb::dbSBox_create $wire $via $x $y STRIPE
      }
      incr crossings
    }
  }
  return $crossings
}

# Each narrow strap of a net becomes a pin of its own, since the grid checker feeds a net only from the
# first shape of each pin.
proc make_strap_pins {net_name layer_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach shape [supply_shapes $net_name $layer_name] {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer_name] {*}$shape
    $pin setPlacementStatus FIRM
  }
}

# GRID
source flow/pdn_$design.tcl

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/3_pdn_$net.err
}

write_db $out/3_pdn.odb
