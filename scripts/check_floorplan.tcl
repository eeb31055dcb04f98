set design $::env(DESIGN)
read_db $::env(DATABASE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
source [file join [file dirname [info script]] layout_common.tcl]

# The edge of an instance that its signal pins are on, after its orientation.
proc pin_side {inst} {
  set box [$inst getBBox]
  set distances {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    dict lappend distances west [expr {$x - [$box xMin]}]
    dict lappend distances east [expr {[$box xMax] - $x}]
    dict lappend distances south [expr {$y - [$box yMin]}]
    dict lappend distances north [expr {[$box yMax] - $y}]
  }
  set side ""
  set nearest ""
  dict for {edge values} $distances {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    if {$nearest eq "" || $mean < $nearest} {
      set nearest $mean
      set side $edge
    }
  }
  return $side
}

# LEVEL TARGETS
set top_layer [dict get {mie_slice M6 mie_top M7} $design]
set reserved_layers [dict get {mie_slice {M6} mie_top {M6 M7}} $design]
set utilization_range [dict get {mie_slice {0.44 0.56} mie_top {0.05 0.70}} $design]
set halo [expr {round(2.0 * $dbu)}]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$cell_area / ([microns [$core dx]] * [microns [$core dy]] - $macro_area)}]
lassign $utilization_range low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the core less macros, outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# KEEP-OUTS
set crowded {}
foreach macro $macros {
  set keep_out [$macro getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
        [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      lappend crowded "[$inst getName] at [$macro getName]"
    }
  }
}
result keep_out/macro_halo [expr {[llength $crowded] == 0}] "[llength $crowded] cells inside a macro's halo, first [lindex $crowded 0]"

foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set span [expr {$vertical ? [$die yMax] - [$die yMin] : [$die xMax] - [$die xMin]}]
  set high_edge [expr {$vertical ? [$die xMax] : [$die yMax]}]
  set half [expr {round(0.016 * $dbu)}]
  set period [expr {round(0.256 * $dbu)}]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer_name} continue
    set center [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set length [expr {$vertical ? [$box getDY] : [$box getDX]}]
    if {$length >= $span} {
      dict set blocked $center 1
    }
  }
  set open_tracks 0
  for {set center $half} {$center + $half <= $high_edge} {incr center $period} {
    if {![dict exists $blocked $center]} {
      incr open_tracks
    }
  }
  result keep_out/reserved_$layer_name [expr {$open_tracks == 0}] "$open_tracks reserved tracks have no blockage over the whole die"

  set intruders {}
  foreach shape [supply_shapes $block $layer_name] {
    lassign $shape net_name x_low y_low x_high y_high
    set low [expr {$vertical ? $x_low : $y_low}]
    set high [expr {$vertical ? $x_high : $y_high}]
    if {[on_reserved_track $low $high]} {
      lappend intruders [format "%s at %.3f %.3f" $net_name [microns $x_low] [microns $y_low]]
    }
  }
  result keep_out/supply_on_reserved_$layer_name [expr {[llength $intruders] == 0}] "[llength $intruders] supply shapes on reserved tracks, first [lindex $intruders 0]"
}

# PADDING
set crowded_cells [crowded_cells $block]
result padding [expr {[llength $crowded_cells] == 0}] "[llength $crowded_cells] padded cells touch a neighbour, first [lindex $crowded_cells 0]"

# PIN SIDES
set misplaced [misplaced_pins $block $design]
result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge, first [lindex $misplaced 0]"

# MACRO ORIENTATION
# Every macro's pins face logic: the core reaches at least 5 um beyond its pin edge.
set facing_away {}
set reach [expr {round(5.0 * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set side [pin_side $macro]
  set room [dict get [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] $side]
  if {$room < $reach} {
    lappend facing_away "[$macro getName] pins $side"
  }
  if {$design eq "mie_top" && [[$macro getMaster] getName] eq "mie_slice" && $side ne "south"} {
    lappend facing_away "[$macro getName] pins $side"
  }
}
result macro_orientation [expr {[llength $facing_away] == 0}] "[llength $facing_away] macros face away from the logic, first [lindex $facing_away 0]"

set misplaced_macros {}
foreach macro $macros {
  set box [$macro getBBox]
  set name [[$macro getMaster] getName]
  if {$design eq "mie_slice" && [$core yMax] - [$box yMax] > $dbu} {
    lappend misplaced_macros "[$macro getName] below the north end"
  }
  if {$design eq "mie_top" && $name eq "mie_slice" && ([$box xMin] % round(0.256 * $dbu) || [$box yMin] % round(0.256 * $dbu))} {
    lappend misplaced_macros "[$macro getName] out of phase with the reserved tracks"
  }
}
result macro_placement [expr {[llength $misplaced_macros] == 0}] "[llength $misplaced_macros] macros, first [lindex $misplaced_macros 0]"

if {$design eq "mie_top"} {
  set slices {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "mie_slice"} {
      lappend slices [list [[$macro getBBox] xMin] $macro]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  set channels {}
  foreach {west east} {0 1 2 3} {
    set gap [expr {[[[lindex $slices $east 1] getBBox] xMin] - [[[lindex $slices $west 1] getBBox] xMax]}]
    lappend channels [microns $gap]
  }
  result slice_channels [expr {[llength $slices] == 4 && [tcl::mathfunc::max {*}$channels] <= 12.0}] "channels [join $channels { and }] um, at most 12"
}

# ROUTING LAYERS
proc routing_layer_name {level} {
  set layer [$::tech findRoutingLayer $level]
  return [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
}
set max_layer [routing_layer_name [$block getMaxRoutingLayer]]
set clock_min [routing_layer_name [$block getMinLayerForClock]]
set clock_max [routing_layer_name [$block getMaxLayerForClock]]
result routing_layers/signal [expr {$max_layer eq $top_layer}] "signals route up to $max_layer, the level's top layer is $top_layer"
result routing_layers/clock [expr {$clock_min eq "M5" && $clock_max eq $top_layer}] "clocks route on $clock_min to $clock_max, not M5 to $top_layer"

set high_pins [high_pins $block $design]
result routing_layers/pins [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins above their layers, first [lindex $high_pins 0]"

# SCAN CHAINS
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] $inst
  } elseif {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
}
result scan/every_flop [expr {[llength $plain] == 0}] "[llength $plain] flops without scan, first [lindex $plain 0]"

# The scan enable reaches its pins through the port buffer and any buffers that repair adds.
set enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $enable_nets $net]} continue
  dict set enable_nets $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set loose {}
foreach inst [dict values $flops] {
  if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
    lappend loose [$inst getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
    lappend loose [$inst getName]
  }
}
result scan/enable [expr {[llength $loose] == 0}] "[llength $loose] scan flops or clock gates off scan_en, first [lindex $loose 0]"

# A chain is followed from its scan_in port, SI after QN, to its scan_out port, through any buffers
# that repair put on the way. The top's own chains are 8 and 9; chains 0 to 7 pass through the slices.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chains [dict get {mie_slice {0 1} mie_top {8 9}} $design]
set visited {}
foreach chain $chains {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set last ""
  set ends 0
  while {$net ne "NULL"} {
    set next ""
    foreach load [chain_loads $net] {
      lassign $load kind what
      if {$kind eq "flop"} {
        set next $what
      } elseif {$what eq "scan_out\[$chain\]"} {
        set ends 1
      }
    }
    if {$next eq "" || [dict exists $visited [$next getName]]} break
    dict set visited [$next getName] 1
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  result scan/chain_$chain [expr {$length > 0 && $ends}] "$length flops, [expr {$ends ? "reaches" : "does not reach"}] scan_out\[$chain\]"
  result scan/chain_${chain}_end [expr {$last ne "" && ![string match *first_stage* [$last getName]]}] \
    [expr {$last eq "" ? "the chain is empty" : "ends on [$last getName], a synchronizer's first stage"}]
}
set unchained [expr {[dict size $flops] - [dict size $visited]}]
result scan/coverage [expr {$unchained == 0}] "$unchained scan flops on no chain"

puts "check_floorplan $design: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
