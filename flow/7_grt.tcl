source flow/common.tcl
source flow/repair.tcl
source flow/partition.tcl

# The top's stage runs in two sessions, the second on the first's routes (see THE BLOCKS' CLOCK TRUNK).
set resume [expr {$design eq "mie_top" && [info exists ::env(GRT_RESUME)]}]
read_db $out/[expr {$resume ? "7_grt_routes" : "6_cts"}].odb
read_timing_views {SS FF}
set_parasitic_estimates
source flow/wire_rc.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
pad_crowded_cells

# CLOCK TREE CELLS STAY PUT
# At the top the tree's buffers are fixed through this stage's legalizations. In run T22 the
# legalizer moved trunk repeater 2 by 0.2 um and delay buffers in front of the taps, incremental
# routing then routed their nets again off the clock layers, and 114 um of the trunk ran on M4:
# slices 2 and 3 saw the clock 150 and 170 ps after slice 0 at global routing, against 22 ps at the
# placement estimate. Slice 3's outputs then missed setup by 240 ps and its inputs hold by 126 ps.
if {$design eq "mie_top"} {
  fix_clock_buffers
  hold_block_clock
}

# ROUTING LAYERS
# Clock nets above the leaf level keep to M5 and up. In the slice every layer keeps a fifth of its
# tracks free for the detailed router, and M2 two fifths, since most pin access lands there. The
# top's cells cover only a fifth of its strip and column, and with those reserves its global
# routing had not converged after 20 extra iterations (T11). On the top's placement of T12, eight
# extra iterations left 60,634 overflow with reserves of 0.1 and 0.25 and 1,412 with none above M2
# and 0.15 on M2, most of it on M6, where the clock trunks and the long east-west buses meet.
set top_layer [expr {$design eq "mie_slice" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M5-$top_layer
lassign [dict get {mie_slice {0.2 0.4} mie_top {0.0 0.15}} $design] adjustment pin_adjustment
set_global_routing_layer_adjustment M2-$top_layer $adjustment
set_global_routing_layer_adjustment M2 $pin_adjustment

# A level's own global-routing settings (region reserves and the like) stand in flow/grt_LEVEL.tcl,
# which the keys of this stage and of the ECO stage hash for that level alone; both stages read it.
if {[file exists flow/grt_$design.tcl]} {
  source flow/grt_$design.tcl
}

# A routing left with overflow is kept under another name for inspection, and stops the stage. The
# router writes its congestion report only when edges overflow.
proc check_overflow {report} {
  global out
  if {![file exists $out/reports/$report]} {
    return
  }
  set source [open $out/reports/$report]
  set overflow [regexp -all -line {^violation type} [read $source]]
  close $source
  if {$overflow} {
    write_db $out/7_grt.congested.odb
    error "global routing left $overflow overflowed edges, see $out/reports/$report"
  }
}

proc route_changes {report} {
  global out
  file delete $out/reports/$report
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/$report
  check_overflow $report
}

# REPAIR AGAINST THE TREE
# In the slice, setup repair aims 10 ps above zero, since routing took 7 ps more in run S9.
# Hold repair keeps 30 ps of setup slack on every path that it delays. In run S9 a hold cell of
# 131 ps sat on a path with positive slack at global routing that missed setup by 58 ps once routed.
# The scan enable reaches every flip-flop. The functional mode holds it at 0, and repair_design
# leaves a net under case analysis unbuffered, so the case is lifted while drivers are repaired.
# Setup repair effort by level. The top once repaired only the worst path of each group for four
# passes, since its misses of up to 350 ps through slice outputs into clock-gate enables (run T10)
# looked beyond repair. On T36's global routes that left -190.6 ps (1,141 endpoints, TNS -42.3 ns);
# repair of every endpoint for up to 30 passes on the same routes took 19 minutes and left -60.8 ps
# (235 endpoints, TNS -3.5 ns), sizing 1,620 cells up or to a faster threshold, removing 201 buffers
# and adding 65 (run X42, runs/top_route.rst).
set setup_repair [dict get {
  mie_slice {-setup_margin 10 -skip_last_gasp -repair_tns 100 -max_passes 30}
  mie_top {-skip_last_gasp -repair_tns 100 -max_passes 30}
} $design]

# INPUT PINS
# Hold repair put its delay cell between the input pin and the input buffer on 373 of the slice's 381
# inputs (run S19). At the top that cell then takes the slice bus's slow edge: flat timing of T33e
# gave 980 ps for one HB4xp67 at slice 3's in_tag[1] and -442 ps of setup, which the slice's views do
# not show. The nets from the input pins to their buffers are held while hold is repaired, so the
# delay goes behind the input buffer. Scan inputs reach their first flip-flop without a buffer and
# stay open to repair: held as well, they kept -98.2 ps of hold at SS (run X36).
proc hold_input_nets {hold} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [set net [$bterm getNet]] eq "NULL"} continue
    if {[$net getSigType] in {CLOCK POWER GROUND}} continue
    set buffered 1
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
    if {$buffered} {
      lappend nets [$net getName]
    }
  }
  if {$hold} {
    set_dont_touch [get_nets $nets]
  } else {
    unset_dont_touch [get_nets $nets]
  }
}

# Shift hold is mended after each functional repair, with the same setup margin in both modes, on the
# estimate that the repair used (placement or global_routing).
set shift_mending {}
proc repair_hold {estimate} {
  global design shift_mending
  if {$design eq "mie_slice"} {
    hold_input_nets 1
  }
  repair_timing -hold -hold_margin 8 -setup_margin 30 -max_buffer_percent 20
  if {$design eq "mie_slice"} {
    hold_input_nets 0
  }
  lassign [mend_shift_hold HB1xp67_ASAP7_75t_R 30.0 4 "estimate_parasitics -$estimate"] mended unmendable
  set line [format "shift hold mending on the %s estimate: %d delay cells, %d endpoints left for want of setup slack" \
    $estimate $mended $unmendable]
  puts $line
  lappend shift_mending $line
}

# SCAN ENABLE TREE
# The scan enable reaches every flip-flop and clock gate, and the placement stage leaves it unbuffered
# under its case. Repair then buffered the top's 22,991 loads as a chain: in T36, 22 BUFx24 in series
# took 3.8 ns from scan_en to the gate in front of scan_out[7], which missed shift setup by 2,367.5 ps
# at SS on the global routes. At the top the enable now gets a tree of BUFx6f in groups of 16 by
# location before repair: on T37's tree database that is 1,533 buffers in three levels, repair added 73
# on long wires, and scan_en to scan_out[7] met shift setup by 634.6 ps at the placement estimate
# (run X43, runs/top_route.rst). The slice's chain met shift setup by 3.6 ns (run S22) and stays.
proc scan_enable_tree {} {
  set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
  set iterms [$port_net getITerms]
  if {[llength $iterms] != 1 || ![string match BUF* [[[set buffer [[lindex $iterms 0] getInst]] getMaster] getName]]} {
    error "scan_en: expected one input buffer on the port's net"
  }
  return [build_fanout_tree [[$buffer findITerm Y] getNet] 16 BUFx6f_ASAP7_75t_R]
}

if {!$resume} {
  set started [clock seconds]
  if {$design eq "mie_top"} {
    puts "scan enable tree: [scan_enable_tree] buffers"
    # New nets leave the estimates stale (EST-0104 in repair_design).
    estimate_parasitics -placement
  }
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup {*}$setup_repair
  # T25's hold fell from -10.5 ps here to -77.6 ps on the first global routes, but a margin of 40 ps
  # at the top stopped this repair at its buffer limit (RSZ-0060, 20% of the cells).
  repair_hold placement
  detailed_placement
  check_placement -verbose
  dict set step_seconds placed_repair [expr {[clock seconds] - $started}]

  # GLOBAL ROUTE
  set started [clock seconds]
  file delete $out/reports/7_grt_congestion.rpt
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $out/reports/7_grt_congestion.rpt -verbose
  check_overflow 7_grt_congestion.rpt
  dict set step_seconds global_route [expr {[clock seconds] - $started}]
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1 > $out/reports/7_grt_before_repair.rpt
  report_worst_slack -min -digits 1 >> $out/reports/7_grt_before_repair.rpt

  # THE BLOCKS' CLOCK TRUNK
  # In the full global route the trunk's east-west runs leave M6 for M4 (up to 96.3 um a net in T29),
  # although the layer range holds them to M5 and up. Routed alone they keep to M5 and M6, so the top
  # routes its trunk nets again by themselves, which leaves every other net's guides as they were.
  # The router then holds routes for the trunk alone and every other net would be estimated without
  # wire, so the repair runs in a second session, whose estimates come from the database's guides.
  # On T29's routes the slices' clock pins then read 514 to 562 ps, against 549 to 578 ps with the
  # trunk on M4.
  if {$design eq "mie_top"} {
    set_nets_to_route [block_clock_nets]
    global_route
    write_db $out/7_grt_routes.odb
    exit
  }
}
if {$resume} {
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1 > $out/reports/7_grt_before_repair.rpt
  report_worst_slack -min -digits 1 >> $out/reports/7_grt_before_repair.rpt
}

# REPAIR
set started [clock seconds]
repair_design
route_changes 7_grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup {*}$setup_repair
# The top repairs hold only against the tree at the placement estimate, above. On the global routes
# each hold cell routed its nets again and summed the whole grid's overflow. T17's round added 45
# cells in a repair step of 36 minutes, and T18's had not ended after 100. On the placement estimate
# instead, T19's round added no cell and the incremental routing after it crashed. Delay cells put
# into the database directly, without the repair tool, stopped the legalization after them in T25
# (the router's callback met nets that it did not know). So the top leaves its last hold misses to
# the ECO stage.
if {$design ne "mie_top"} {
  repair_hold global_routing
}
route_changes 7_grt_congestion_timing.rpt
# Incremental routing after repair lets some clock nets above the leaf level onto M3 and M4 (a 35 um
# run on M3 of a gated line's root net in run S10). A closing full global route with every net's
# layer range cost 49 ps of setup at SS in run S12 and did not lower the count of clock shapes below
# M5 in the ECO round of S11, so the stage keeps the incremental routes.
dict set step_seconds repair [expr {[clock seconds] - $started}]
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -global_routing
set report [open $out/reports/7_grt.rpt w]
foreach corner {SS FF} {
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach {kind delay} {setup max hold min} {
      set worst ""
      set total 0
      foreach path [find_timing_paths -path_group $name -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -corner $corner] {
        set total [expr {$total + [get_property $path slack]}]
      }
      foreach path [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1 -corner $corner] {
        set worst [get_property $path slack]
      }
      puts $report [format "%s %s %s wns %s ps tns %.1f ps" $corner $name $kind $worst $total]
    }
  }
}
dict for {step seconds} $step_seconds {
  puts $report "$step $seconds s"
}
foreach line $shift_mending {
  puts $report $line
}
if {$design eq "mie_top"} {
  check_trunk_layers $report
}
close $report
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded > $out/reports/7_grt_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded >> $out/reports/7_grt_paths.rpt

change_mode shift {estimate_parasitics -global_routing}
set report [open $out/reports/7_grt.rpt a]
puts $report [mode_slack_line "shift:"]
close $report
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded > $out/reports/7_grt_shift_paths.rpt

write_db $out/7_grt.odb
