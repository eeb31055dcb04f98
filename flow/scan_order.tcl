# SCAN ORDER BY CLOCK LEAF
# Placement stitches each chain by location before the clock tree exists. Once the tree is built, each
# chain is stitched again with the same flip-flops, so that consecutive flip-flops share a leaf net
# wherever they can: a link between two flip-flops on one leaf net sees almost no skew and no
# on-chip variation past the leaf buffer, and needs no hold delay. In run S9, where the order ignored
# the tree, hold repair put 12,887 delay cells on the slice's scan links, and some of them sat on the
# flip-flops' functional fan-out too.

proc scan_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc scan_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc scan_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The SI pins that a net reaches directly or through buffers.
proc scan_reached_inputs {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[scan_is_buffer $inst]} {
        set output [scan_output_iterm $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# The chain's flip-flops in their present order, from scan_in[chain] to scan_out[chain], and the
# load on the last flip-flop's QN net that leads to scan_out.
proc scan_trace {chain} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set net $in_net
  set limit [llength [$block getInsts]]
  while {1} {
    set inputs [scan_reached_inputs $net]
    if {[llength $inputs] == 0} break
    if {[llength $inputs] > 1} {
      error "scan chain $chain forks after [llength $members] flip-flops"
    }
    set inst [[lindex $inputs 0] getInst]
    lappend members $inst
    if {[llength $members] > $limit} {
      error "scan chain $chain loops"
    }
    set net [[$inst findITerm QN] getNet]
  }

  # Back from scan_out through buffers to a QN net. The load to move is the last one passed while every
  # net on the way has no other load: a buffer whose net also feeds logic stays on its flip-flop. In a
  # clean build of the slice, placement's repair had put a wire buffer on a last flip-flop's QN net that
  # fed both its logic and the way to scan_out, and moving that buffer took the logic along to the new
  # last flip-flop (4 registers differed from the RTL).
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$out_bterm getNet]
  set tail_load $out_bterm
  set exclusive 1
  while {1} {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 1} {
      set exclusive 0
    }
    if {$driver eq ""} {
      error "scan_out\[$chain\] has no driver"
    }
    if {[scan_is_flop $driver]} break
    if {![scan_is_buffer $driver]} {
      error "scan_out\[$chain\] is driven by [$driver getName], neither a buffer nor a scan flip-flop"
    }
    if {$exclusive} {
      set tail_load [$driver findITerm A]
    }
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $members] == 0 || $driver ne [lindex $members end]} {
    error "scan chain $chain does not end on the flip-flop that drives scan_out\[$chain\]"
  }
  return [list $in_net $members $tail_load]
}

proc scan_centre_of_bterm {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders points in an even number of bands about 10 um wide that alternate direction, so that the
# order ends on the side where it starts: bands run north and south where the chain's pins are on
# the south or north edge, and east and west where they are on the west or east edge. The first band
# is the one nearest the scan input. scan_band_grid sets the bands from all the chain's points, and
# scan_band_key places one point in that order.
proc scan_band_grid {points pin_x pin_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set distances [list [list south [expr {$pin_y - [$die yMin]}]] [list north [expr {[$die yMax] - $pin_y}]] \
    [list west [expr {$pin_x - [$die xMin]}]] [list east [expr {[$die xMax] - $pin_x}]]]
  set edge [lindex [lsort -integer -index 1 $distances] 0 0]
  set across [expr {$edge in {south north} ? 0 : 1}]
  set values [lsort -integer [lmap point $points {lindex $point $across}]]
  set low [lindex $values 0]
  set high [lindex $values end]
  set count [expr {max(2, 2 * int(round(double($high - $low) / (20 * $dbu))))}]
  set width [expr {max(1.0, double($high - $low + 1) / $count)}]
  set pin_value [expr {$across ? $pin_y : $pin_x}]
  set from_high [expr {abs($pin_value - $high) < abs($pin_value - $low)}]
  set away [expr {$edge in {south west} ? 1 : -1}]
  return [dict create across $across low $low width $width count $count from_high $from_high away $away]
}

proc scan_band_key {grid point} {
  dict with grid {}
  lassign $point x y
  set value [expr {$across ? $y : $x}]
  set along [expr {$across ? $x : $y}]
  set band [expr {max(0, min($count - 1, int(($value - $low) / $width)))}]
  if {$from_high} {
    set band [expr {$count - 1 - $band}]
  }
  # Even bands run away from the pins' edge, odd bands back towards it.
  set along [expr {$band % 2 ? -$away * $along : $away * $along}]
  return [expr {wide($band) * 1000000000 + $along + 100000000}]
}

# Removes buffers that drive nothing, and their input nets where those drive nothing else.
proc scan_remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![scan_is_buffer $inst]} continue
      set output [scan_output_iterm $inst]
      if {$output eq ""} continue
      set net [$output getNet]
      if {$net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
        if {[$net getSigType] eq "CLOCK"} continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}

# Stitches every chain again, leaf group by leaf group. Returns report lines.
proc scan_order_by_leaf {chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  foreach chain $chains {
    lassign [scan_trace $chain] head members tail_load

    set groups {}
    foreach inst $members {
      dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set keyed {}
    dict for {net insts} $groups {
      set sx 0
      set sy 0
      foreach inst $insts {
        lassign [scan_centre $inst] x y
        incr sx $x
        incr sy $y
      }
      set count [llength $insts]
      lappend keyed [list $net [list [expr {$sx / $count}] [expr {$sy / $count}]]]
    }
    lassign [scan_centre_of_bterm [$block findBTerm "scan_in\[$chain\]"]] pin_x pin_y
    set grid [scan_band_grid [lmap inst $members {scan_centre $inst}] $pin_x $pin_y]
    set group_keys [lmap entry $keyed {list [scan_band_key $grid [lindex $entry 1]] [lindex $entry 0]}]
    set order {}
    foreach entry [lsort -integer -index 0 $group_keys] {
      set items [lmap inst [dict get $groups [lindex $entry 1]] {list [scan_band_key $grid [scan_centre $inst]] $inst}]
      lappend order {*}[lmap item [lsort -integer -index 0 $items] {lindex $item 1}]
    }

    # A chain never ends on a synchronizer's first stage.
    if {[string match *first_stage* [[lindex $order end] getName]] && [llength $order] > 1} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set net $head
    set shared 0
    set previous ""
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      if {$previous ne "" && [[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        incr shared
      }
      set previous $inst
      set net [[$inst findITerm QN] getNet]
    }
    $tail_load disconnect
    $tail_load connect $net
    lappend lines [format "chain %d %d flops, %d of %d links within one leaf net, %d leaf nets" \
      $chain [llength $order] $shared [expr {[llength $order] - 1}] [dict size $groups]]
  }
  lappend lines "scan buffers left without loads and removed [scan_remove_dead_buffers]"
  return $lines
}
