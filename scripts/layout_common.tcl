set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# PADDING
# Full adders, majority cells and cells with six or more signal pins keep one free site on each side.
proc padded {master} {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  return [expr {[string match FA* [$master getName]] || [string match MAJ* [$master getName]] || $signals >= 6}]
}

proc filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]}]
}

# Neighbours in a row that leave a padded cell less than a site. Filler may fill the padding, so it
# is passed over.
proc crowded_cells {block} {
  set site [expr {round(0.054 * $::dbu)}]
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![$inst isPlaced] || [filler $master]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [padded $master] [$inst getName]]
  }
  set crowded {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 1} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells [expr {$index - 1}]] - left_end left_padded left_name
      lassign [lindex $cells $index] right_start - right_padded right_name
      if {($left_padded || $right_padded) && $right_start - $left_end < $site} {
        lappend crowded "$left_name and $right_name"
      }
    }
  }
  return $crowded
}

# RESERVED TRACKS
# Every fourth M6 and M7 track from the die origin is reserved: centres at 0.016 um plus multiples of
# 0.256 um. A shape is on one when it overlaps the width of a wire on that centre line.
proc on_reserved_track {low high} {
  set half [expr {round(0.016 * $::dbu)}]
  set period [expr {round(0.256 * $::dbu)}]
  set track [expr {int(floor(double($low - 2 * $half) / $period)) + 1}]
  return [expr {$track * $period < $high}]
}

# Supply shapes on one layer, vias included: {net x_low y_low x_high y_high} each.
proc supply_shapes {block layer_name} {
  set shapes {}
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer_name} {
              lappend shapes [list [$net getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
            }
          }
        } elseif {[[$box getTechLayer] getName] eq $layer_name} {
          lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

# PINS
# The slice has every pin on its south edge. The top has its wide ports south and the rest west.
proc misplaced_pins {block design} {
  set die [$block getDieArea]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted south
    if {$design eq "mie_top" && ![string match up_* $name] && ![string match dn_* $name]} {
      set wanted west
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set side [expr {[$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : [$box yMax] == [$die yMax] ? "north" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
        if {$side ne $wanted} {
          lappend misplaced "$name $side"
        }
      }
    }
  }
  return $misplaced
}

# Signal pins stay within the level's layers. Supply pins are the slice's M6 straps and the top's M9.
proc high_pins {block design} {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer [dict get {mie_slice M6 mie_top M7} $design]] getRoutingLevel]
  set supply_level [dict get {mie_slice 6 mie_top 9} $design]
  set high {}
  foreach bterm [$block getBTerms] {
    set highest [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $highest} {
          lappend high "[$bterm getName] [[$box getTechLayer] getName]"
        }
      }
    }
  }
  return $high
}
