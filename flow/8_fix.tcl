source flow/common.tcl
source flow/repair.tcl

# LAST FIXES ON THE ROUTED DATABASE
# The ECO rounds route the whole layout again, so each round's routing brings its own few pins over
# the slew limits, which no round after it sees. Run S24's second round left 28 data pins over the
# 0.32 ns limit at SS (32 at FF) on two nets, both a large buffer driving 42 and 56 loads over about
# 25 um, whose new routes reached 7 and 10 kilohms; and one register clock pin at 63.5 ps at TT
# against 60. The repair tool's design repair finds those nets but adds nothing, since it judges a
# net on its own Steiner estimate, on which they pass.
# This stage therefore edits only what it names, on the routed extraction, and routes only the nets
# that the edits touch, on the layout's other wires as they stand:
# - the loads over slew_floor ps at any corner go to new buffers near them, in groups of at most
#   group_size loads split along their longer spread;
# - each leaf clock net whose register clock pins reach clock_floor ps at SS is split in two: a copy
#   of its driver on the same parent net, placed among them, takes the half of its flip-flops on the
#   side of their longer spread farther from the driver, and the driver keeps the half beside it. In
#   S25's first fix, seven such leaves took the next drive up instead, and five of them still read
#   61.8 to 71.3 ps at SS on sign-off's extraction, since their 18 to 25 fF of wire, not the driver,
#   set the slew; sign-off read 66.9 ps at TT on one of them. In its second fix the copy took the
#   upper half wherever the driver stood, and sign-off read 70.3 ps at TT on a split leaf. A leaf of
#   fewer than four flip-flops takes the next drive up.
# Unchanged cells keep their places. A layout with nothing over either floor is written through.
#
# The stage runs in two sessions, since extraction drops the router's patches from the database in
# memory: routed after an extraction in the same session, S24's layout showed 1.6 million violations
# in the router's first pass. FIX=choose reads the database, extracts it, chooses the edits and writes
# them to reports/8_fix.edits; FIX=apply reads the database again, makes the edits, routes, writes the
# stage's database and then extracts it for the report.

set from $::env(FIX_FROM)
set to $::env(FIX_TO)
set slew_floor 295.0
set clock_floor 56e-12
set group_size 12
set fix_buffer BUFx4f_ASAP7_75t_R
set clock_drives {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

read_db $out/$from.odb
read_timing_views {SS TT FF}
set_parasitic_estimates
source flow/wire_rc.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set block [ord::get_db_block]
pad_crowded_cells

proc extract_corners {name} {
  global out kit_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $out/$name.spef
  foreach corner {SS TT FF} {
    read_spef -corner $corner $out/$name.spef
  }
}

# Pins over the floor at any corner, as name {x y} pairs in microns, from the timer's own violator
# list with the limit lowered to the floor. Every line of the list must parse, and the list must hold
# as many pins as the timer counts.
proc slew_pins_over {floor} {
  set_max_transition $floor [current_design]
  set expected [sta::max_slew_violation_count]
  tee -variable text {report_check_types -max_slew -violators -digits 3}
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match Pin* $line] || [string match ---* $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      error "8_fix: unparsed line in the slew report: $line"
    }
    dict set pins $name 1
  }
  if {[dict size $pins] != $expected} {
    error "8_fix: the slew report lists [dict size $pins] pins, the timer counts $expected"
  }
  return [dict keys $pins]
}

# The database's pin for a timer's pin name: the timer drops the backslashes that the database keeps
# before the brackets of an instance name (u_line.line\[45\]$_DFF_P_), so the instance part gets
# them back where the name as given finds nothing. Without this, the stage on S26's routes (run X47)
# took such load pins for drivers and left them unbuffered.
proc db_iterm {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set cut [string last / $name]
    set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]
    set iterm [$block findITerm $inst[string range $name $cut end]]
  }
  return $iterm
}

proc pin_location {name} {
  set iterm [db_iterm $name]
  if {$iterm eq "NULL"} {
    error "8_fix: no instance pin $name"
  }
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Splits {name {x y}} pairs along their longer spread until each group holds at most size pins.
proc split_groups {pins size} {
  if {[dict size $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap {name at} $pins {lindex $at 0}]
  set ys [lmap {name at} $pins {lindex $at 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -stride 2 -index [list 1 $axis] $pins]
  set half [expr {([dict size $pins] + 1) / 2 * 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]]
}

proc clock_leaves_over {floor} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
    if {max([$vertex slew rise max], [$vertex slew fall max]) <= $floor} continue
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  return [dict keys $drivers]
}

proc state_line {label} {
  global slew_floor clock_floor
  set setup [lmap path [find_timing_paths -path_delay max -corner SS -group_path_count 1] {get_property $path slack}]
  set hold {}
  foreach corner {FF TT SS} {
    lappend hold "$corner [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {get_property $path slack}]]"
  }
  set over_limit [llength [slew_pins_over 320]]
  set over_floor [llength [slew_pins_over $slew_floor]]
  unset_max_transition
  return [format "%s SS setup wns %s ps; hold wns %s; pins over 320 ps %d, over %.0f ps %d; clock leaves over %.0f ps %d" \
    $label [tcl::mathfunc::min {*}$setup] [join $hold ", "] $over_limit $slew_floor $over_floor [expr {$clock_floor * 1e12}] [llength [clock_leaves_over $clock_floor]]]
}

proc unset_max_transition {} {
  set_max_transition 1e6 [current_design]
}

set edits_file $out/reports/$to.edits

if {$::env(FIX) eq "choose"} {
  set report [open $out/reports/$to.rpt w]
  extract_corners ${to}_before
  read_mode func
  set_propagated_clock [all_clocks]
  puts $report [state_line "routed:"]
  set edits [open $edits_file w]
  # Loads over the floor, by net, to buffers of their own
  set by_net {}
  foreach name [slew_pins_over $slew_floor] {
    set iterm [db_iterm $name]
    if {$iterm eq "NULL"} {
      error "8_fix: no instance pin $name"
    }
    if {[$iterm isOutputSignal]} {
      puts $report "left: $name is no load pin"
      continue
    }
    # The clock tree keeps its own buffers: a clock net's pins are reported, not buffered.
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      puts $report "left: $name is on the clock net [[$iterm getNet] getName]"
      continue
    }
    dict lappend by_net [[$iterm getNet] getName] $name [pin_location $name]
  }
  unset_max_transition
  dict for {net pins} $by_net {
    foreach group [split_groups $pins $group_size] {
      set xs [lmap {name at} $group {lindex $at 0}]
      set ys [lmap {name at} $group {lindex $at 1}]
      set x [format %.3f [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]]
      set y [format %.3f [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
      puts $edits [list buffer $net $x $y [dict keys $group]]
    }
  }
  foreach name [clock_leaves_over $clock_floor] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $clock_drives $master]
    if {![string match BUF* $master]} {
      puts $report "left: clock leaf driver $name ($master) is no buffer"
      continue
    }
    set flops {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        set flop [[$iterm getInst] getName]
        dict set flops $flop [pin_location $flop/[[$iterm getMTerm] getName]]
      }
    }
    if {[dict size $flops] >= 4} {
      # The copy takes the half farther from the driver, which keeps the half beside it.
      lassign [pin_location $name/Y] driver_x driver_y
      set far_distance -1
      foreach half [split_groups $flops [expr {([dict size $flops] + 1) / 2}]] {
        set xs [lmap {flop at} $half {lindex $at 0}]
        set ys [lmap {flop at} $half {lindex $at 1}]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $far_distance} {
          set far_distance $distance
          set far [list split $name [format %.3f $x] [format %.3f $y] [dict keys $half]]
        }
      }
      puts $edits $far
    } elseif {$index >= 0 && $index + 1 < [llength $clock_drives]} {
      puts $edits [list upsize $name [lindex $clock_drives [expr {$index + 1}]]]
    } else {
      puts $report "left: clock leaf driver $name ($master) has no larger drive in the list"
    }
  }
  close $edits
  close $report
  exit
}

set report [open $out/reports/$to.rpt a]
set source [open $edits_file]
set edits [lsearch -all -inline -not -exact [split [read $source] \n] ""]
close $source
if {![llength $edits]} {
  puts $report "nothing to fix"
  close $report
  write_db $out/$to.odb
  exit
}

# Masters and places of every cell before the edits, to find what they changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
set top_layer [expr {$design eq "mie_slice" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M5-$top_layer
lassign [dict get {mie_slice {0.2 0.4} mie_top {0.0 0.15}} $design] adjustment pin_adjustment
set_global_routing_layer_adjustment M2-$top_layer $adjustment
set_global_routing_layer_adjustment M2 $pin_adjustment
if {[file exists flow/grt_$design.tcl]} {
  source flow/grt_$design.tcl
}
global_route -start_incremental

set added 0
set upsized 0
set split 0
set split_nets {}
foreach edit $edits {
  switch -- [lindex $edit 0] {
    buffer {
      lassign $edit kind net x y pins
      insert_buffer -buffer_cell $fix_buffer -net $net -load_pins [get_pins $pins] -location [list $x $y] \
        -buffer_name slewfix_$added -net_name slewfix_net_$added
      puts $report [format "net %s: %d loads to slewfix_%d at (%s, %s)" $net [llength $pins] $added $x $y]
      incr added
    }
    split {
      lassign $edit kind name x y flops
      set leaf [$block findInst $name]
      set old_net [[$leaf findITerm Y] getNet]
      set copy [odb::dbInst_create $block [$leaf getMaster] clkfix_$split]
      set net [odb::dbNet_create $block clkfix_net_$split]
      $net setSigType CLOCK
      [$copy findITerm A] connect [[$leaf findITerm A] getNet]
      [$copy findITerm Y] connect $net
      foreach flop $flops {
        set iterm [[$block findInst $flop] findITerm CLK]
        $iterm disconnect
        $iterm connect $net
      }
      set box [$copy getBBox]
      set dbu [$block getDbUnitsPerMicron]
      $copy setLocation [expr {round($x * $dbu - ([$box xMax] - [$box xMin]) / 2)}] [expr {round($y * $dbu - ([$box yMax] - [$box yMin]) / 2)}]
      $copy setPlacementStatus PLACED
      # The leaf's own net keeps a wire to the flip-flops that left it, so it is routed again too.
      lappend split_nets $old_net
      puts $report [format "clock leaf %s: %d of its flip-flops to clkfix_%d at (%s, %s)" $name [llength $flops] $split $x $y]
      incr split
    }
    upsize {
      lassign $edit kind name master
      replace_cell $name $master
      puts $report "clock leaf driver $name: $master"
      incr upsized
    }
    default {
      error "8_fix: unknown edit: $edit"
    }
  }
}

# Only new and resized cells move in legalization; a resized cell that the tree fixed is let go for it
# and fixed again after it.
set changed {}
set locked {}
set refixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend refixed $inst
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $refixed {
  $inst setPlacementStatus FIRM
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getLocation] ne [lindex [dict get $before $name] 1]} {
    incr moved
    if {$inst ni $changed} {
      lappend changed $inst
    }
  }
}
puts $report [format "%d buffers added, %d clock leaves split, %d clock drivers upsized; %d cells changed, of which %d moved" $added $split $upsized [llength $changed] $moved]

# The nets on every changed cell lose their wires and take new guides; the detailed router then
# routes them on the layout's other wires, which stay.
source flow/routing.tcl
set touched {}
foreach net [concat $split_nets [cell_nets $changed] [no_access_nets $out/reports/${to}_drc.rpt]] {
  dict set touched [$net getName] $net
}
global_route -end_incremental
set cleared [clear_wires [dict values $touched]]
puts $report "wires cleared on $cleared of [dict size $touched] touched nets"

fill_rows
set started [clock seconds]
set violations [route_detailed $out/reports/${to}_drc.rpt 64]
puts $report "detailed_route [expr {[clock seconds] - $started}] s, router violations $violations"

# As in the ECO rounds, the database is written before extraction, which drops the router's patches.
write_db $out/$to.odb
extract_corners ${to}_after
read_mode func
set_propagated_clock [all_clocks]
puts $report [state_line "after the fixes:"]
close $report
