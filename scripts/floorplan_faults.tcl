read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc first_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
}

proc first_cell {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
}

switch $::env(FAULT) {
  utilization {
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isCore] && [incr count] % 3 == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
  keep_out/macro_halo {
    set box [[first_inst fakeram*] getBBox]
    [first_cell] setLocation [expr {[$box xMax] + round(0.5 * $dbu)}] [$box yMin]
  }
  keep_out/reserved_M6 {
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
        break
      }
    }
  }
  keep_out/supply_on_reserved_M6 {
    set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    set center [expr {round((0.016 + 0.256 * 40) * $dbu)}]
    odb::dbSBox_create $wire [$tech findLayer M6] [expr {round(2 * $dbu)}] [expr {$center - round(0.016 * $dbu)}] \
      [expr {round(20 * $dbu)}] [expr {$center + round(0.016 * $dbu)}] STRIPE
  }
  padding {
    foreach inst [$block getInsts] {
      if {[string match MAJ* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        [first_cell] setLocation [$box xMax] [$box yMin]
        break
      }
    }
  }
  pin_sides {
    set die [$block getDieArea]
    foreach pin [[$block findBTerm in_valid] getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbBox_destroy $box
      }
      odb::dbBox_create $pin [$tech findLayer M5] [expr {[$die xMax] / 2}] [expr {[$die yMax] - 192}] [expr {[$die xMax] / 2 + 24}] [$die yMax]
    }
  }
  macro_orientation {
    set east ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128" && ($east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin])} {
        set east $inst
      }
    }
    set box [$east getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $east setPlacementStatus PLACED
    $east setOrient MY
    $east setLocation $x $y
    $east setPlacementStatus LOCKED
  }
  macro_placement {
    set inst [first_inst fakeram7*]
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    $inst setLocation [$box xMin] [expr {[$box yMin] - round(10 * $dbu)}]
  }
  routing_layers/signal {
    $block setMaxRoutingLayer 7
  }
  routing_layers/clock {
    $block setMinLayerForClock 2
  }
  routing_layers/pins {
    foreach pin [[$block findBTerm in_valid] getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbBox_create $pin [$tech findLayer M7] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  scan/every_flop {
    odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] extra_plain_flop
  }
  scan/enable {
    [[first_inst SDFH*] findITerm SE] disconnect
  }
  scan/chain_0 {
    # The first SI pin, behind the port buffer and any other buffers
    set nets [list [[$block findBTerm scan_in\[0\]] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          $iterm disconnect
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  scan/coverage {
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] extra_scan_flop]
    [$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
  }
}

write_db $::env(FAULTY)
