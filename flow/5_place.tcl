source flow/common.tcl

open_stage 4_scan
read_mode func
set_parasitic_estimates
set top_layer [expr {$design eq "mie_slice" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M5-$top_layer
pad_crowded_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
# The top places for timing alone. The placer's congestion estimate spreads each net's bounding box
# over the hardened slices, where only M7 is free; it saw 69% of the top's tiles overflowed and did
# not converge. Global routing judges the top's congestion instead. The top's target density is
# 30%. At 60% its logic gathered in the middle of the strip, where global routing overflowed (T11).
# At 40% detailed routing stalled at about 350 violations where the node cache's column meets the
# strip, whose tiles held up to 345 cell pins in 25 um2 (T15); at 30% they hold up to 257 (T18).
set routability [expr {$design eq "mie_slice" ? {-routability_driven} : {}}]
set density [dict get {mie_slice 0.60 mie_top 0.30} $design]
set started [clock seconds]
global_placement -density $density -timing_driven {*}$routability
dict set step_seconds global_placement [expr {[clock seconds] - $started}]

# SCAN CHAINS
# Chains run per clock domain, in rows of 10 um that alternate direction from south to north. Where
# two chains share a domain, its flops are split at the median x. A chain inverts at every flop,
# since SDFH has only QN.
set scan_chains [dict get {mie_slice {0 clk 1 clk} mie_top {8 clk_core 9 clk_mc}} $design]

proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set iterm [expr {[string match ICG* [[$gate getMaster] getName]] ? [$gate findITerm CLK] : [$gate findITerm A]}]
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc row_order {band a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  set a_row [expr {$ay / $band}]
  set b_row [expr {$by / $band}]
  if {$a_row != $b_row} {
    return [expr {$a_row - $b_row}]
  }
  return [expr {$a_row % 2 ? $bx - $ax : $ax - $bx}]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
  }
  return [$iterm getNet]
}

set flops_by_clock {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops_by_clock [clock_port $inst] $inst
  }
}

set chains_by_clock {}
dict for {chain clock} $scan_chains {
  dict lappend chains_by_clock $clock $chain
}

set band [expr {10 * $dbu}]
set scan_report {}
dict for {clock chains} $chains_by_clock {
  set flops [lsort -command {apply {{a b} {expr {[lindex [location $a] 0] - [lindex [location $b] 0]}}}} [dict get $flops_by_clock $clock]]
  set share [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
  foreach chain $chains {
    set members [lsort -command [list row_order $band] [lrange $flops 0 [expr {$share - 1}]]]
    set flops [lrange $flops $share end]

    # A chain never ends on a synchronizer's first stage.
    if {[string match *first_stage* [[lindex $members end] getName]] && [llength $members] > 1} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach inst $members {
      connect_pin $inst SI $net
      set net [output_net $inst]
    }
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
    lappend scan_report [format "chain %d %s %d flops" $chain $clock [llength $members]]
  }
}

# TIE CELLS
# Synthesis gives each constant one tie cell. In run S9 the low one drove 338 pins across the slice
# (clock-gate test enables, constant outputs, one flop input) at a slew of 1.6 ns. Each load now gets
# a tie cell of its own beside it.
set started [clock seconds]
foreach {cell pin} [concat $kit_tie_low $kit_tie_high] {
  repair_tie_fanout -separation 1 [get_lib_pins */$cell/$pin]
}
dict set step_seconds tie_cells [expr {[clock seconds] - $started}]

# PORT BUFFERS
# Every data port gets a buffer between it and the logic. Repair gave most ports one, and left six
# ports (dn_ready, rsp_ready and others) on logic directly in run S9. The scan enable's case is lifted
# meanwhile, since the buffering skips a port under case analysis.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell [lindex $kit_buffer 0]
set_case_analysis 0 [get_ports scan_en]

# REPAIR
# Placement repairs the worst path of each group only. Repairing every endpoint took over 40 minutes
# at 68,000 cells with 3,500 of them failing, and the later stages repair the rest against the built
# clock tree.
set started [clock seconds]
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp -repair_tns 0 -max_passes 20
dict set step_seconds repair [expr {[clock seconds] - $started}]

# DETAILED PLACEMENT
# At the top, repair can put a buffer over a slice, where no row is nearer than half a slice's
# width, and the placer's default reach of 500 sites then fails (DPL-0036).
set started [clock seconds]
detailed_placement -max_displacement {3000 400}
dict set step_seconds detailed_placement [expr {[clock seconds] - $started}]
check_placement -verbose
global_connect

check_macros
check_supplies

# TIMING
estimate_parasitics -placement

set report [open $out/reports/5_place.rpt w]
puts $report [join $scan_report \n]

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst ""
  foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 1] {
    set worst [get_property $path slack]
  }
  set total 0
  foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts $report [format "%s wns %s ps tns %.1f ps" $name $worst $total]
}

# Cell area and threshold flavours, taps and macros aside
set core [$block getCoreArea]
set cell_area 0
set macro_area 0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
puts $report [format "standard cells %d, %.1f um2, utilization %.1f%%" $cells $cell_area [expr {100 * $cell_area / $free_area}]]
dict for {flavour count} $flavours {
  puts $report [format "flavour %s %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
dict for {step seconds} $step_seconds {
  puts $report "$step $seconds s"
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/reports/5_place_paths.rpt

# A database that fails the check is kept under another name for inspection, so that make does not
# take the stage as done.
if {[catch check_constrained message]} {
  write_db $out/5_place.failed.odb
  error $message
}
write_db $out/5_place.odb
