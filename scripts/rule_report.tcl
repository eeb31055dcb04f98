source [file join [file dirname [info script]] layout_common.tcl]

set design $::env(DESIGN)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set details [open $::env(DETAILS) w]

# LEVEL RULES
set clock_ports [dict get {mie_slice {clk} mie_top {clk_core clk_mc}} $design]
set clock_layers [dict get {mie_slice {M5 M6} mie_top {M5 M6 M7}} $design]
set slvt_limit 25.0

proc point_text {x y} {
  return [format "(%.3f %.3f)" [microns $x] [microns $y]]
}

proc inside {shape box} {
  lassign $shape - - x_low y_low x_high y_high
  lassign $box box_x_low box_y_low box_x_high box_y_high
  return [expr {$x_low >= $box_x_low && $y_low >= $box_y_low && $x_high <= $box_x_high && $y_high <= $box_y_high}]
}

# ROUTED WIRES
# A wire is read with the decoder: {layer kind x_low y_low x_high y_high} for every segment, via
# landing and patch. Segments take the layer's default width and half a width of extension.
# The decoder gives a patch's offsets only by reference, so they are read from the raw wire data in
# the same order. Tcl sees the decoder's opcodes as numbers: path 0, junction 1, short 2, virtual
# wire 3, point 4 and 5, via 6 and 7, patch 8, end 12. In the raw data a patch is opcode 14.
proc via_shapes {via} {
  global via_cache
  set name [$via getName]
  if {![info exists via_cache($name)]} {
    set shapes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set via_cache($name) $shapes
  }
  return $via_cache($name)
}

proc patch_offsets {wire} {
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  return $offsets
}

set decoder [odb::dbWireDecoder]

proc wire_shapes {wire} {
  global decoder
  $decoder begin $wire
  set shapes {}
  set point {}
  set virtual 0
  set patches {}
  set scanned 0
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 - 1 - 2 {
        set point {}
        set virtual 0
      }
      3 {
        set point {}
        set virtual 1
      }
      4 - 5 {
        set next [lrange [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $point] && !$virtual && $next ne $point} {
          set layer [$decoder getLayer]
          set half [expr {[$layer getWidth] / 2}]
          lassign $point x0 y0
          lassign $next x1 y1
          lappend shapes [list [$layer getName] segment [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
        }
        set point $next
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $point x y
        foreach shape [via_shapes $via] {
          lassign $shape layer x_low y_low x_high y_high
          lappend shapes [list $layer via [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}]]
        }
      }
      8 {
        if {!$scanned} {
          set patches [patch_offsets $wire]
          set scanned 1
        }
        set patches [lassign $patches offsets]
        lassign $point x y
        lassign $offsets x_low y_low x_high y_high
        lappend shapes [list [[$decoder getLayer] getName] patch [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}]]
      }
      12 {
        break
      }
    }
  }
  return $shapes
}

# Shapes of a block on the reserved layers: routed and supply wires, and block pins.
proc reserved_layer_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] in {M6 M7}} {
        lappend shapes [list [lindex $shape 0] [$net getName] {*}[lrange $shape 2 end]]
      }
    }
  }
  foreach layer_name {M6 M7} {
    foreach shape [supply_shapes $block $layer_name] {
      lappend shapes [list $layer_name {*}$shape]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M6 M7}} {
          lappend shapes [list $layer "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

proc slvt_cells {block} {
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    incr slvt [regexp {_SL$} [$master getName]]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [list $cells $slvt $area]
}

# ROUTING
# A routed level has wires on every loaded signal net. Without them the layer and track rules have
# nothing to judge, which fails the report.
set routed 0
set loaded 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr loaded
  incr routed [expr {[$net getWire] ne "NULL"}]
}
result routed [expr {$loaded > 0 && $routed == $loaded}] "[expr {$loaded - $routed}] of $loaded connected signal nets have no routed wire"

# CLOCK LAYERS
# Clock nets are followed from the clock ports through buffers, inverters and clock gates. A net
# that drives a register, SRAM or hardened block clock pin, or any other cell, is a leaf. Every other
# clock net must keep to the clock layers, apart from pin access inside a cell or port that it reaches.
proc clock_tree {block ports} {
  set nets {}
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $port is missing or unconnected"
    }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output eq "" || $output eq "NULL"} {
        set leaf 1
      } elseif {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
    dict set nets [$net getName] [list $net $leaf]
  }
  return $nets
}

set clock_nets [clock_tree $block $clock_ports]
set trunk_count 0
set unrouted {}
set violations {}
set pin_access {}
set by_layer {}
set longest 0.0
set longest_net ""
dict for {name entry} $clock_nets {
  lassign $entry net leaf
  if {$leaf} continue
  incr trunk_count
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set reached {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend reached [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend reached [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach shape [wire_shapes $wire] {
    lassign $shape layer kind x_low y_low x_high y_high
    if {$layer in $clock_layers || [[$tech findLayer $layer] getRoutingLevel] > 4} continue
    set text "$name $layer $kind [point_text $x_low $y_low] [point_text $x_high $y_high]"
    set access 0
    foreach box $reached {
      if {[inside $shape $box]} {
        set access 1
        break
      }
    }
    if {$access} {
      lappend pin_access $text
    } else {
      lappend violations $text
      dict incr by_layer $layer
      set length [microns [expr {max($x_high - $x_low, $y_high - $y_low)}]]
      if {$length > $longest} {
        set longest $length
        set longest_net $name
      }
    }
  }
}
puts $details "# clock shapes below M5 outside the cells and ports they reach"
puts $details [join $violations \n]
puts $details "# clock shapes below M5 inside a cell or port that they reach (pin access)"
puts $details [join $pin_access \n]
puts "NOTE clock_layers: [dict size $clock_nets] clock nets, $trunk_count above the leaf level, [llength $pin_access] pin-access shapes below M5"
if {[llength $violations]} {
  puts [format "NOTE clock_layers: shapes outside pin access by layer %s, longest %.3f um on %s" $by_layer $longest $longest_net]
}
if {$trunk_count == 0} {
  result clock_layers 0 "no clock net above the leaf level, so no tree has been built"
} else {
  result clock_layers [expr {[llength $violations] == 0 && [llength $unrouted] == 0}] \
    "[llength $violations] shapes below M5 and [llength $unrouted] unrouted nets among $trunk_count clock nets above the leaf level, first [lindex [concat $violations $unrouted] 0]"
}

# PADDING
# Only filler may stand in a padded cell's free sites.
set crowded [crowded_cells $block]
puts $details "# padded cells with a neighbour within a site"
puts $details [join $crowded \n]
result padding [expr {[llength $crowded] == 0}] "[llength $crowded] padded cells touch a neighbour, first [lindex $crowded 0]"

# RESERVED TRACKS
# At the top, each slice's shapes come from the slice's own routed database, moved to the
# instance's origin. Its LEF abstract covers all of M6 with one obstruction, which says nothing
# about the tracks.
set shapes [reserved_layer_shapes $block]
set slice_masters 0
set slice_block ""
set slice_problem ""
if {$design eq "mie_top"} {
  set master [[ord::get_db] findMaster mie_slice]
  if {[file exists $::env(SLICE_DATABASE)]} {
    set slice_database [odb::dbDatabase_create]
    odb::read_db $slice_database $::env(SLICE_DATABASE)
    set slice_block [[$slice_database getChip] getBlock]
    set slice_die [$slice_block getDieArea]
    if {[$slice_die dx] != [$master getWidth] || [$slice_die dy] != [$master getHeight]} {
      set slice_problem [format "the slice database is %.3f x %.3f um and its abstract %.3f x %.3f um" \
        [microns [$slice_die dx]] [microns [$slice_die dy]] [microns [$master getWidth]] [microns [$master getHeight]]]
    }
  } else {
    set slice_problem "no slice database at $::env(SLICE_DATABASE)"
  }
  if {$slice_problem eq ""} {
    set slice_shapes [reserved_layer_shapes $slice_block]
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} continue
      incr slice_masters
      if {[$inst getOrient] ne "R0"} {
        set slice_problem "[$inst getName] is placed [$inst getOrient], and only R0 is read"
        break
      }
      lassign [$inst getLocation] x y
      foreach shape $slice_shapes {
        lassign $shape layer owner x_low y_low x_high y_high
        lappend shapes [list $layer "[$inst getName]/$owner" [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}]]
      }
    }
  }
}

# Cells and macros are read as placed shapes only if their masters draw on these layers, and none of
# the kit's do. A master that does would go unread, so it fails the item.
set seen {}
set drawn {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "mie_slice" || [dict exists $seen $name]} continue
  dict set seen $name 1
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M6 M7}} {
      lappend drawn $name
      break
    }
  }
}

set blocked {}
set counts {M6 0 M7 0}
foreach shape $shapes {
  lassign $shape layer owner x_low y_low x_high y_high
  dict incr counts $layer
  set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
  if {[on_reserved_track [expr {$vertical ? $x_low : $y_low}] [expr {$vertical ? $x_high : $y_high}]]} {
    lappend blocked "$owner $layer [point_text $x_low $y_low] [point_text $x_high $y_high]"
  }
}
puts $details "# shapes on reserved M6 and M7 tracks"
puts $details [join $blocked \n]
puts "NOTE reserved_tracks: [dict get $counts M6] shapes on M6 and [dict get $counts M7] on M7 read[expr {$slice_masters ? ", $slice_masters slices from their own database" : ""}]"
if {$slice_problem ne ""} {
  result reserved_tracks 0 $slice_problem
} elseif {[llength $drawn]} {
  result reserved_tracks 0 "the shapes of [join $drawn {, }] on M6 and M7 are not read"
} else {
  result reserved_tracks [expr {[llength $blocked] == 0}] "[llength $blocked] shapes on reserved tracks, first [lindex $blocked 0]"
}

# PINS
if {$design eq "mie_top"} {
  set order_file $::env(SOUTH_PINS)
  set written {}
  if {[file exists $order_file]} {
    set file [open $order_file]
    foreach line [split [read $file] \n] {
      set line [string trim [regsub {#.*} $line ""]]
      if {$line ne ""} {
        lappend written $line
      }
    }
    close $file
  }
  set south {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      if {[$box yMin] == [$die yMin]} {
        lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
      }
    }
  }
  set placed [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
  set first ""
  for {set index 0} {$index < max([llength $placed], [llength $written])} {incr index} {
    if {[lindex $placed $index] ne [lindex $written $index]} {
      set first "position $index holds [lindex $placed $index], the file gives [lindex $written $index]"
      break
    }
  }
  result south_pin_order [expr {[llength $written] > 0 && $first eq ""}] \
    [expr {[llength $written] ? "[llength $placed] south pins against [llength $written] in $order_file, $first" : "$order_file is missing or empty"}]
} else {
  set misplaced [misplaced_pins $block $design]
  result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge, first [lindex $misplaced 0]"
  set high [high_pins $block $design]
  result pin_layers [expr {[llength $high] == 0}] "[llength $high] pins above their layers, first [lindex $high 0]"
}

# CELLS
# Standard cells exclude taps and fill. Utilization is their area over the core less macros.
lassign [slvt_cells $block] cells slvt area
set core [$block getCoreArea]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
}
set free [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
puts [format "FIGURE %s standard_cells %d" $design $cells]
puts [format "FIGURE %s utilization %.1f%%" $design [expr {100 * $area / $free}]]
puts [format "FIGURE %s slvt %.1f%% (%d cells)" $design [expr {100.0 * $slvt / $cells}] $slvt]
result slvt/$design [expr {100.0 * $slvt / $cells <= $slvt_limit}] [format "%.1f%% of %d cells, at most %.0f%%" [expr {100.0 * $slvt / $cells}] $cells $slvt_limit]

if {$design eq "mie_top" && $slice_problem ne ""} {
  result slvt/block 0 $slice_problem
} elseif {$design eq "mie_top"} {
  lassign [slvt_cells $slice_block] slice_cells slice_slvt
  set block_cells [expr {$cells + $slice_masters * $slice_cells}]
  set block_slvt [expr {$slvt + $slice_masters * $slice_slvt}]
  puts [format "FIGURE mie_slice standard_cells %d, slvt %.1f%%, from %s" $slice_cells [expr {100.0 * $slice_slvt / $slice_cells}] $::env(SLICE_DATABASE)]
  puts [format "FIGURE block standard_cells %d (top and %d slices)" $block_cells $slice_masters]
  puts [format "FIGURE block slvt %.1f%% (%d cells)" [expr {100.0 * $block_slvt / $block_cells}] $block_slvt]
  result slvt/block [expr {$slice_masters == 4 && 100.0 * $block_slvt / $block_cells <= $slvt_limit}] \
    [format "%.1f%% of %d cells over the top and %d slices, at most %.0f%%" [expr {100.0 * $block_slvt / $block_cells}] $block_cells $slice_masters $slvt_limit]
}

close $details
puts "rule_report $design: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
