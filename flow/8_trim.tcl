source flow/common.tcl

# THRESHOLD TRIM ON THE ROUTED DATABASE
# The last setup misses are closed by threshold swaps alone, which leave every wire where it is: the
# kit's R, L and SL flavours of a cell share their outline and pin shapes and differ only in the
# threshold implant layers, so a swap needs no new routing, and the extraction read before the
# swaps stays the layout's own. The ECO rounds before this stage route the whole layout again, and
# in the slice's rebuild S18 that moved setup by +20.4 and then -21.0 ps for a repair of a few cells.
#
# The stage runs in two sessions, since extraction drops the router's patches from the database in
# memory. TRIM=choose reads the database, extracts it, chooses the swaps on the slow corner's setup
# misses and writes them to reports/8_trim.swaps; TRIM=apply reads the database again, swaps the
# masters listed there and writes the stage's database.
#
# A swap is kept only if every hold path through the cell keeps HOLD_MARGIN at FF, TT and SS in the
# functional mode. Cells whose output reaches a scan input through buffers, inverters or delay cells
# are never swapped, since the functional mode holds scan_en at 0 and does not time shift paths.
# Flip-flops, clock gates, latches, clock-net drivers and cells under dont_touch stay as they are.

set from $::env(TRIM_FROM)
set to $::env(TRIM_TO)
set swaps_file $out/reports/8_trim.swaps
set setup_margin 5.0
set hold_margin 2.0
set passes 20
set cells_per_path 3

proc faster_master {name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} {
    return ""
  }
  set next $stem[dict get {R L L SL} $flavour]
  if {[[ord::get_db] findMaster $next] eq "NULL"} {
    return ""
  }
  return $next
}

if {$::env(TRIM) eq "apply"} {
  read_db $out/$from.odb
  set block [ord::get_db_block]
  set applied 0
  set file [open $swaps_file r]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    set new [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL" || ![$inst swapMaster $new]} {
      error "8_trim: cannot swap $name to $master"
    }
    incr applied
  }
  close $file
  write_db $out/$to.odb
  set report [open $out/reports/8_trim.rpt a]
  puts $report "swaps applied to $to: $applied"
  close $report
  exit
}

read_db $out/$from.odb
read_timing_views {SS TT FF}
set ::clock_tree_built 1
set block [ord::get_db_block]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/8_trim.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $out/8_trim.spef
}
# The mode is read on the extraction, since the port budgets take their reference register from the
# routed clock arrivals (see the ECO stage).
read_mode func
set_propagated_clock [all_clocks]

proc setup_line {} {
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  # One path a path group: the worst is the least of them.
  set worst ""
  foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 1] {
    set slack [get_property $path slack]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  set hold {}
  foreach corner {FF TT SS} {
    set slack ""
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
      set path_slack [get_property $path slack]
      set slack [expr {$slack eq "" ? $path_slack : min($slack, $path_slack)}]
    }
    lappend hold "$corner $slack"
  }
  return [format "SS setup wns %s ps tns %.1f ps endpoints %d; hold wns %s" $worst $total $count [join $hold ", "]]
}

# Instances whose output reaches a scan input through single-input cells
proc feeds_scan_input {inst} {
  set seen {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDF* $master] && [[$load getMTerm] getName] eq "SI"} {
          return 1
        }
        if {[regexp {^(BUF|INV|HB)} $master] && ![dict exists $seen [$cell getName]]} {
          dict set seen [$cell getName] 1
          lappend queue $cell
        }
      }
    }
  }
  return 0
}

proc eligible {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|TAP|FILL|DECAP)} $master] || [faster_master $master] eq ""} {
    return 0
  }
  if {[$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {![feeds_scan_input $inst]}]
}

proc worst_hold_through {name} {
  set worst ""
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach corner {FF TT SS} {
    foreach path [find_timing_paths -path_delay min -corner $corner -through $pins -group_path_count 1] {
      set slack [get_property $path slack]
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  return $worst
}

set report [open $out/reports/8_trim.rpt w]
puts $report "routed: [setup_line]"
set swapped {}
set rejected {}
for {set pass 1} {$pass <= $passes} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner SS -group_path_count 10000 -endpoint_path_count 1 -slack_max $setup_margin]
  if {![llength $paths]} break
  # The cells of each missing path with the longest delays, among those that can still be swapped
  set chosen {}
  foreach path $paths {
    set delays {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $rejected $name] && ![dict exists $chosen $name]} {
          lappend delays [list $name [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    set taken 0
    foreach entry [lsort -real -decreasing -index 1 $delays] {
      set name [lindex $entry 0]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![eligible $inst]} {
        dict set rejected $name ineligible
        continue
      }
      dict set chosen $name [[$inst getMaster] getName]
      if {[incr taken] >= $cells_per_path} break
    }
  }
  if {![dict size $chosen]} break
  dict for {name master} $chosen {
    replace_cell $name [faster_master $master]
  }
  # Each swap must leave its hold paths their margin; one that does not goes back.
  set kept 0
  dict for {name master} $chosen {
    set hold [worst_hold_through $name]
    if {$hold ne "" && $hold < $hold_margin} {
      replace_cell $name $master
      dict set rejected $name hold
    } else {
      if {![dict exists $swapped $name]} {
        dict set swapped $name $master
      }
      incr kept
    }
  }
  puts $report [format "pass %d: %d paths under %.1f ps, %d swaps kept, %d rejected for hold; %s" \
    $pass [llength $paths] $setup_margin $kept [expr {[dict size $chosen] - $kept}] [setup_line]]
}

# The swaps as final masters: a cell swapped twice (R to L to SL) is listed once.
set file [open $swaps_file w]
set slvt 0
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isCore] || [regexp {^(TAP|FILL|DECAP)} $master]} continue
  incr count
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
dict for {name original} $swapped {
  puts $file "$name [[[$block findInst $name] getMaster] getName]"
}
close $file
puts $report [format "cells swapped: %d; ineligible or rejected: %d; SL share %.2f%% of %d cells" \
  [dict size $swapped] [dict size $rejected] [expr {100.0 * $slvt / $count}] $count]
puts $report "trimmed: [setup_line]"
close $report
