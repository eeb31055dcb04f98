source flow/common.tcl
source flow/repair.tcl

# ECO ON THE ROUTED DATABASE
# The last setup and hold misses are repaired on the routed layout, against its own extraction at the
# slow and fast corners. Cells that repair leaves alone stay where they are, new and resized cells are
# legalized, and the layout is routed again on the global routes it had. A round that finds nothing
# to repair writes the routed database through unchanged. The stage runs the round twice, the
# second time on the first round's database (ECO_FROM and ECO_TO name them): after S14's one round,
# one endpoint still missed setup by 5.5 ps and one hold by 5.9 ps.
#
# A round runs in two sessions, since extraction drops the router's patches from the database in
# memory. ECO=extract reads the routed database, extracts it and writes the extraction; ECO=repair
# reads the database again with its patches, times it on that extraction, repairs, and routes only the
# nets on the cells that repair added, resized or moved, on the other nets' wires as they stand. The
# router's first pass then starts from the routed layout: on S24's routes, a fix of 16 cells routed
# that way had 240 violations in its first pass and none at the end, where routing after an
# extraction in the same session had 1.6 million in its first pass (see the fix stage).

set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_db $out/$from.odb
if {$::env(ECO) eq "extract"} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $out/${to}_before.spef
  exit
}
read_timing_views {SS FF}
set_parasitic_estimates
source flow/wire_rc.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set block [ord::get_db_block]
# The placers keep no padding in the database, so this stage sets it again: without it, four padded
# cells that repair resized or added touched a neighbour in run S11.
pad_crowded_cells

proc read_extraction {name} {
  global out
  foreach corner {SS FF} {
    read_spef -corner $corner $out/$name.spef
  }
}

proc extract_both_corners {name} {
  global out kit_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $out/$name.spef
  read_extraction $name
}

proc slack_line {label} {
  set line $label
  foreach {corner delay} {SS max FF min} {
    set worst ""
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
      incr count
    }
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
    append line [format " %s %s wns %s ps tns %.1f ps endpoints %d;" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst $total $count]
  }
  return $line
}

# CLOCK LEAVES
# The drivers of the clock nets whose flip-flop pins reach limit (in seconds) at SS. The clock-pin slew
# limit is 60 ps at TT; the slice's rebuild S17 read 60.2 ps at TT on one pin, which was 71.6 ps at SS
# and 55.3 ps at FF.
proc slow_clock_leaves {limit} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
    if {max([$vertex slew rise max], [$vertex slew fall max]) <= $limit} continue
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  return [dict keys $drivers]
}

proc misses {} {
  set count 0
  foreach {corner delay} {SS max FF min} {
    incr count [llength [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  }
  return $count
}

# The port budgets are set against the register whose clock arrives nearest the mean, so the mode is
# read on the routed extraction, as sign-off reads it. Read on the estimate, with no wire on the tree,
# it took another reference, and S20's round saw +1.1 ps of hold at FF where sign-off found -9.6 ps
# on the slice's inputs.
set report [open $out/reports/$to.rpt w]
read_extraction ${to}_before
read_mode func
set_propagated_clock [all_clocks]
puts $report [slack_line "routed:"]

# Shift hold misses at ports are left out of the count, since mending never takes a port.
set found [misses]
change_mode shift [list read_extraction ${to}_before]
puts $report [mode_slack_line "routed, shift:"]
foreach corner {FF SS} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    if {![get_property [get_property $path endpoint] is_port]} {
      incr found
    }
  }
}
change_mode func [list read_extraction ${to}_before]
set slow_leaves [slow_clock_leaves 65e-12]
incr found [llength $slow_leaves]
puts $report "clock leaves over 65 ps at SS: [llength $slow_leaves]"
if {$found == 0} {
  puts $report "nothing to repair"
  close $report
  write_db $out/$to.odb
  exit
}

# THE TOP'S ROUND
# The blocks' clock trunk stays as built: repair leaves its cells and nets alone.
if {$design eq "mie_top"} {
  hold_block_clock
}

# Masters and places of every cell before repair, to find what repair changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set top_layer [expr {$design eq "mie_slice" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M5-$top_layer
# The reserves are those of the stage's global routing (7_grt).
lassign [dict get {mie_slice {0.2 0.4} mie_top {0.0 0.15}} $design] adjustment pin_adjustment
set_global_routing_layer_adjustment M2-$top_layer $adjustment
set_global_routing_layer_adjustment M2 $pin_adjustment

# A level's own global-routing settings (region reserves and the like) stand in flow/grt_LEVEL.tcl,
# read by the global-routing stage as well (flow/7_grt.tcl).
if {[file exists flow/grt_$design.tcl]} {
  source flow/grt_$design.tcl
}
global_route -start_incremental

# SHIFT HOLD
# Shift hold is mended first, while the extraction is still the layout's own, and functional repair
# then sees the delay cells. The delay cells keep 40 ps of setup slack in both modes, as the functional
# mending below does.
lassign [mend_shift_hold HB1xp67_ASAP7_75t_R 40.0 4 [list read_extraction ${to}_before]] mended unmendable
puts $report [format "shift hold mending: %d delay cells, %d endpoints left for want of setup slack" $mended $unmendable]

# Each of those leaves' drivers takes the next drive up, since the limit at TT is 60 ps.
set clock_drives {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set upsized 0
foreach name $slow_leaves {
  set index [lsearch -exact $clock_drives [[[$block findInst $name] getMaster] getName]]
  if {$index >= 0 && $index + 1 < [llength $clock_drives]} {
    replace_cell $name [lindex $clock_drives [expr {$index + 1}]]
    incr upsized
  }
}
puts $report "clock leaf drivers upsized: $upsized"

# Slew and capacitance first: the routed extraction put 52 pins over the slew limit at SS that the
# global-routing estimate had not (run S10). Then setup, and hold after, keeping setup slack. All
# work on the routed extraction; new nets take the global-routing estimate. In S11 the worst slew
# sat behind a weak delay cell that an earlier repair had used as a repeater on a 68 um wire, so
# repair of slew and setup may use neither delay cells nor the weakest drives. Slew is repaired with
# a margin, since the second routing moves every wire a little.
# The inputs that the functional mode holds at 0 lose their case while drivers are repaired, since
# repair leaves a net under case analysis unbuffered: the top's test_mode net ran 627 um from its port
# buffer to the four slices unbuffered, at 3.64 ns of slew in run T30. At the top, setup repair works
# on the worst 30% of its endpoints: T30 routed with 1,000 of them missing. Setup repair aims 30 ps
# above zero: in the slice's rebuild S17 each round's repair reached +10.95 and +10.6 ps on its own
# estimate with a margin of 10, and the routing after it read -17.0 and -17.3 ps, on paths through
# the long select nets into dn_data.
set weak_cells [get_lib_cells {HB*_ASAP7* *xp*_ASAP7* *x1p*_ASAP7*}]
set_dont_use $weak_cells
set held_inputs [get_ports [dict get {mie_slice {scan_en} mie_top {scan_en test_mode}} $design]]
unset_case_analysis $held_inputs
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $held_inputs
set setup_repair [dict get {
  mie_slice {-setup_margin 30 -skip_last_gasp -repair_tns 100 -max_passes 20}
  mie_top {-setup_margin 30 -skip_last_gasp -repair_tns 30 -max_passes 10}
} $design]
repair_timing -setup {*}$setup_repair
unset_dont_use $weak_cells

# HOLD MENDING
# Each hold miss gets a delay cell right in front of its pin, where the path through the pin keeps at
# least 40 ps of setup slack, for up to four rounds. The round does not run the repair tool's hold
# repair: in S14 it put a large delay cell halfway along the 140 um wire from in_valid's port buffer
# to its register, where it drove the rest of the wire at 283 ps of slew and the path missed setup
# by 202 ps once routed. The fast corner goes first, then the slow one: the slice's rebuild S17 met
# hold at FF and missed it at SS by 3.9 ps on two scan inputs, where the clock's skew outgrew the path.
# The top's last round mends to 10 ps above zero: its routing moves every wire, and in run T34 the
# second round's mending to zero read -14.6 ps at FF on 111 endpoints once routed again.
set hold_margin [expr {$design eq "mie_top" && $to eq "8_eco" ? 10.0 : 0.0}]
foreach corner {FF SS} {
  lassign [mend_hold {HB1xp67_ASAP7_75t_R 0 0} 40.0 4 $hold_margin $corner] mended unmendable
  puts $report [format "hold mending at %s: %d delay cells, %d endpoints left for want of setup slack" $corner $mended $unmendable]
}

# Only new and resized cells move in legalization. The top's tree cells are FIRM from its global
# routing on, so a resized clock buffer is let go for the legalization and fixed again after it: in
# T32's first attempt the upsized leaf buffers stayed where they were, and the placement check found
# 139 overlaps.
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
# At the top, no new or moved cell lands within 4 um of a block's corner while it is legalized. T32's
# round placed repair and hold cells at slice 1's south-east corner, where the slice's pins, the
# clock trunk's delay cells and the cells along the slice's two edges meet, and its detailed routing
# kept 9 to 18 violations within 1 um of that corner for over 30 iterations.
set corner_blockages {}
if {$design eq "mie_top"} {
  set half [expr {4 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(BLOCKS)} continue
    set box [$inst getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
      foreach y [list [$box yMin] [$box yMax]] {
        lappend corner_blockages [odb::dbBlockage_create $block [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      }
    }
  }
}
detailed_placement
foreach blockage $corner_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $refixed {
  $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getLocation] ne [lindex [dict get $before $name] 1] && $inst ni $changed} {
    lappend changed $inst
  }
}

# ROUTING AGAIN
# The incremental session ends, which gives the changed nets new guides and keeps every other net's
# guides. The nets on every changed cell lose their wires, and the detailed router routes them on the
# other nets' wires, which stay. The rounds used to clear every wire and route the whole layout again,
# since routing only the changed nets had left four million violations in the router's first pass
# (S11) and 7.4 million at the top (T30); both had extracted in the same session before routing, which
# drops the router's patches from the database in memory. Each full routing moved every wire and
# brought misses of its own: S24's second round took setup from -4.2 to -27.1 ps and left 28 pins
# over the slew limit, and a top round took about two and a half hours.
# The router writes its congestion report only where edges overflow; the count goes into the round's
# report, since the detailed router's last violations at the top sat where the guides were crowded.
file delete $out/reports/${to}_congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/${to}_congestion.rpt
set overflow 0
if {[file exists $out/reports/${to}_congestion.rpt]} {
  set source [open $out/reports/${to}_congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $source]]
  close $source
}
puts $report "global routing after repair: $overflow overflowed edges"
puts $report [format "repair changed %d cells" [llength $changed]]
source flow/routing.tcl
set touched {}
foreach net [concat [cell_nets $changed] [no_access_nets $out/reports/${to}_drc.rpt]] {
  dict set touched [$net getName] $net
}
set cleared [clear_wires [dict values $touched]]
puts $report "wires cleared on $cleared of [dict size $touched] nets on changed cells and cells without pin access, other wires kept"

# FILL AND ROUTE
fill_rows
set started [clock seconds]
# The top's round ends its routing after 24 iterations: T32's round fell to 11 violations by the 16th
# and kept 9 to 18 from there to the 46th, at up to 15 minutes an iteration, so later iterations cost
# hours and mend nothing; sign-off's routing check lists what is left.
set violations [route_detailed $out/reports/${to}_drc.rpt [dict get {mie_slice 64 mie_top 24} $design]]
puts $report "detailed_route [expr {[clock seconds] - $started}] s, router violations $violations"

# The database is written before extraction, which drops the router's patches: written after it, in
# run S11, the GDS lost them and failed DRC (enclosure and corner spacing on M2 and M3).
write_db $out/$to.odb
extract_both_corners ${to}_after
puts $report [slack_line "after repair:"]
change_mode shift [list read_extraction ${to}_after]
puts $report [mode_slack_line "after repair, shift:"]
close $report
