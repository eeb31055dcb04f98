read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc database_units {microns} {
  return [expr {round($microns * $::dbu)}]
}

# Adds a straight wire of one layer to a routed net.
proc add_wire {net layer x0 y0 x1 y1} {
  set encoder [odb::dbWireEncoder]
  if {[$net getWire] eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append [$net getWire]
  }
  $encoder newPath [$::tech findLayer $layer] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
}

proc logic_cell {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      return $inst
    }
  }
}

# The first clock net above the leaf level: a buffer output that drives buffers alone.
proc trunk_net {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set loads 0
    set buffers_only 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffers_only 0
      }
    }
    if {$loads && $buffers_only} {
      return $net
    }
  }
  error "no routed clock net above the leaf level"
}

switch -glob $::env(FAULT) {
  routed {
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        puts "wire of [$net getName] removed"
        odb::dbWire_destroy [$net getWire]
        break
      }
    }
  }
  clock_layers {
    set net [trunk_net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
      }
    }
    set x [expr {[$box xMax] + [database_units 1.0]}]
    add_wire $net M3 $x [$box yMin] $x [expr {[$box yMin] + [database_units 12.0]}]
    puts "M3 wire added to [$net getName]"
  }
  padding {
    set planted 0
    foreach inst [$block getInsts] {
      if {[string match MAJ* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        [logic_cell] setLocation [$box xMax] [$box yMin]
        set planted 1
        break
      }
    }
    if {!$planted} {
      error "no majority cell to crowd"
    }
  }
  reserved_tracks {
    set center [database_units [expr {0.016 + 0.256 * 40}]]
    set target ""
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && ($target eq "" || [$net getWire] ne "NULL")} {
        set target $net
      }
      if {$target ne "" && [$target getWire] ne "NULL"} break
    }
    add_wire $target M6 [database_units 2.0] $center [database_units 20.0] $center
    puts "M6 wire on a reserved track added to [$target getName]"
  }
  pin_sides {
    foreach pin [[$block findBTerm in_valid] getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbBox_destroy $box
      }
      odb::dbBox_create $pin [$tech findLayer M5] [expr {[$die xMax] / 2}] [expr {[$die yMax] - 192}] [expr {[$die xMax] / 2 + 24}] [$die yMax]
    }
  }
  south_pin_order {
    set first [lindex [[$block findBTerm {up_req_data[0]}] getBPins] 0]
    set second [lindex [[$block findBTerm {dn_rsp_data[0]}] getBPins] 0]
    set first_box [lindex [$first getBoxes] 0]
    set second_box [lindex [$second getBoxes] 0]
    set layer [$first_box getTechLayer]
    set first_coordinates [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
    set second_coordinates [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
    odb::dbBox_destroy $first_box
    odb::dbBox_destroy $second_box
    odb::dbBox_create $first $layer {*}$second_coordinates
    odb::dbBox_create $second $layer {*}$first_coordinates
  }
  slvt/* {
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regsub {_(L|R)$} $name _SL slvt_name]} continue
      set master [[ord::get_db] findMaster $slvt_name]
      if {$master ne "NULL" && [incr swapped] % 2} {
        $inst swapMaster $master
      }
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULTY)
