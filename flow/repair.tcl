# Procedures that the repair stages share: global routing and the ECO on the routed database.

# Fixes every placed buffer, inverter and delay cell that drives a clock net, so that legalization
# leaves the tree where it was built; returns them.
proc fix_clock_buffers {} {
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setPlacementStatus FIRM
        lappend fixed $inst
        break
      }
    }
  }
  return $fixed
}

# Microns of global route below M5 on each clock net that drives no flip-flop, SRAM or block, the
# nets that the routing layers keep to M5 and up. Pin access on M1 to M4 takes a gcell or two a pin.
proc clock_routes_below_m5 {} {
  set lengths {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    set pins 0
    foreach iterm [$net getITerms] {
      incr pins
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        set leaf 1
        break
      }
    }
    if {$leaf} continue
    set below 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] < 5} {
        set box [$guide getBox]
        incr below [expr {[$box dx] + [$box dy]}]
      }
    }
    dict set lengths [$net getName] [list [expr {$below / double([[ord::get_db_tech] getDbUnitsPerMicron])}] $pins]
  }
  return $lengths
}

# HOLD MENDING
# Each hold miss at the given corner (slack under margin ps) gets a delay cell right in front of its
# pin, for up to rounds rounds; the pins are taken first in each round, since a path found before an
# insertion is stale after it. Cells lists {master need cost}: a pin takes the first master whose need
# its miss reaches and whose cost, in ps at the slow corner, its setup slack can pay while keeping
# floor ps. A pin that no master fits is left, and so are ports. Returns the cells inserted and the
# pins left.
proc mend_hold {cells floor rounds margin corner} {
  set mended 0
  set unmendable {}
  for {set round 0} {$round < $rounds} {incr round} {
    set inserted 0
    set pins {}
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        lappend pins $pin [get_property $path slack]
      }
    }
    foreach {pin slack} $pins {
      set name [get_full_name $pin]
      if {[dict exists $unmendable $name]} continue
      set setup [get_property $pin slack_max]
      set chosen ""
      if {$setup ne ""} {
        foreach {cell need cost} $cells {
          if {$margin - $slack >= $need && $setup - $cost >= $floor} {
            set chosen $cell
            break
          }
        }
      }
      if {$chosen eq ""} {
        dict set unmendable $name $setup
        continue
      }
      insert_buffer -buffer_cell $chosen -load_pins [list $pin] -buffer_name holdmend_$mended -net_name holdmend_net_$mended
      incr mended
      incr inserted
    }
    if {!$inserted} break
  }
  return [list $mended [dict size $unmendable]]
}

# SHIFT MODE
# The stages time the functional mode, which holds scan_en at 0 (and test_mode at the top), so the
# paths that only shift uses get no hold repair there: scan_en into the clock gates, and at the top the
# reset pins past the bypassed synchronizers and the chains through the gates at the slices' scan
# ports. Clearing the timer drops one mode's constraints for the other's and keeps the netlist, the
# Liberty views and the corners, but not the parasitics, which the script in parasitics restores
# before the mode is read: the port budgets' reference register is chosen as the mode is read, and
# chosen without parasitics it moved the slice's worst hold at SS from -102.2 to -107.3 ps.
# The sign-off helper that the SDCs source keeps a record of the ports whose input delay has a
# reference pin, and refuses a second such delay on a port; clearing the timer deletes those delays,
# so their record is emptied as well.
proc change_mode {mode parasitics} {
  sta::clear_sta
  set ::clock_arrival::referenced {}
  uplevel #0 $parasitics
  read_mode $mode
  set_propagated_clock [all_clocks]
}

# Each shift hold miss at FF or SS gets a delay cell (master cell) right in front of its pin, for up
# to rounds rounds, where the pin keeps floor ps of setup slack in both modes; a pin that only one mode
# times takes that mode's slack. Each round finds the misses in the shift mode and inserts the cells in
# the functional one, in which the session ends. Returns the cells inserted and the pins left.
proc mend_shift_hold {cell floor rounds parasitics} {
  set mended 0
  set unmendable {}
  for {set round 0} {$round < $rounds} {incr round} {
    change_mode shift $parasitics
    set names {}
    foreach corner {FF SS} {
      foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
          dict set names [get_full_name $pin] 1
        }
      }
    }
    # The paths are stale once a slack is asked for, so the pins' setup slacks are read after them.
    set misses {}
    foreach name [dict keys $names] {
      if {![dict exists $unmendable $name]} {
        dict set misses $name [get_property [get_pins $name] slack_max]
      }
    }
    change_mode func $parasitics
    if {![dict size $misses]} break
    dict for {name shift_setup} $misses {
      set setup [lsearch -all -inline -regexp [list $shift_setup [get_property [get_pins $name] slack_max]] {^[-0-9.e+]+$}]
      if {![llength $setup] || [tcl::mathfunc::min {*}$setup] < $floor} {
        dict set unmendable $name $setup
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins [list [get_pins $name]] -buffer_name shiftmend_$mended -net_name shiftmend_net_$mended
      incr mended
    }
  }
  return [list $mended [dict size $unmendable]]
}

# Worst setup and hold slack and the count of misses at FF and SS in the mode that is read
proc mode_slack_line {label} {
  set line $label
  foreach corner {SS FF} {
    foreach {kind delay} {setup max hold min} {
      set count [llength [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
      set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {get_property $path slack}]
      set worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : ""}]
      append line [format " %s %s wns %s ps misses %d;" $corner $kind $worst $count]
    }
  }
  return $line
}

# BLOCK CLOCK TRUNK
# The blocks' clock pins, and the nets from the clock port to them: the trunk, its taps and their
# delay cells.
proc block_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(BLOCKS) && [set iterm [$inst findITerm clk]] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc block_clock_nets {} {
  set names {}
  foreach pin [block_clock_pins] {
    set net [$pin getNet]
    while {$net ne "NULL" && [$net getName] ni $names} {
      lappend names [$net getName]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [set input [$driver findITerm A]] eq "NULL"} break
      set net [$input getNet]
    }
  }
  return $names
}

# Repair leaves the trunk's cells and nets alone. In T31 the global-routing stage's setup repair
# swapped the threshold of trunk cells, the incremental routing then routed their nets again among
# all the others, and one trunk net took 26.8 um below M5.
proc hold_block_clock {} {
  set names [block_clock_nets]
  set_dont_touch [get_nets $names]
  foreach name $names {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
      }
    }
  }
}

# The blocks' clock trunk keeps to the clock layers: a net from the clock port to a block's pin with a
# global route of 20 um or more on one layer below M5 stops the stage, since the trunk was balanced and
# aligned on the resistance of M5 and M6. T29's trunk ran up to 53.6 um at a time on M4. Shorter runs
# next to the trunk's cells stand, since even a trunk routed by itself takes some (8.6 um of M4 between
# a tap's delay cell and the next repeater in T31, which stopped the stage under a limit of 5 um a pin
# in all). Every other net above the leaf level is listed, the longest first.
proc check_trunk_layers {report} {
  set lengths [clock_routes_below_m5]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set faults {}
  foreach name [block_clock_nets] {
    set run 0
    foreach guide [[[ord::get_db_block] findNet $name] getGuides] {
      if {[[$guide getLayer] getRoutingLevel] < 5} {
        set box [$guide getBox]
        set run [expr {max($run, [$box dx], [$box dy])}]
      }
    }
    if {$run >= 20 * $dbu} {
      lappend faults [format "%s runs %.1f um below M5" $name [expr {$run / double($dbu)}]]
    }
  }
  set longest [lsort -real -decreasing -index 1 [lmap name [dict keys $lengths] {list $name [lindex [dict get $lengths $name] 0]}]]
  foreach entry [lrange $longest 0 9] {
    puts $report [format "clock net %s: %.1f um below M5" {*}$entry]
  }
  if {[llength $faults]} {
    error "clock trunk off its layers: [join $faults {, }]"
  }
}
