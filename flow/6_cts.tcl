source flow/common.tcl

read_db $out/5_place.odb
read_timing_views SS
read_mode func
set_parasitic_estimates
set top_layer [expr {$design eq "mie_slice" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M5-$top_layer
pad_crowded_cells

# The platform estimates clock wires at 51 ohm/um, and the tree routes on M5, which has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# MACRO CLOCK PINS
# The tree builder puts SRAMs and hardened blocks on a tree of their own, which clocks the SRAMs
# well ahead of the registers. Their clock pins leave the net while the tree is built. The SRAMs
# then join the register tree, and the blocks get a trunk of their own.
set sram_clocks {}
set block_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^fake(ram|regfile)} $master] && $pin in {clk wclk rclk}} {
      dict set sram_clocks $iterm [$iterm getNet]
      $iterm disconnect
    } elseif {$master in $::env(BLOCKS) && $pin eq "clk"} {
      dict set block_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set started [clock seconds]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load
dict set step_seconds clock_tree_synthesis [expr {[clock seconds] - $started}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAF GROUPS
# A leaf group is the set of flip-flops on one clock net, and its driver is a buffer or a clock gate.
proc leaf_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups $net [get_pins [$inst getName]/CLK]
  }
  return $groups
}

proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

# The clock port that a net's clock comes from, through buffers and clock gates.
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [set input [clock_input $driver]] eq ""} {
      return ""
    }
    set net [$input getNet]
  }
}

# Puts count buffers in a chain in front of a clock input pin, placed at the pin's cell.
set delay_cell BUFx2_ASAP7_75t_L
set delay_buffers 0
proc insert_delay {input count {cell ""}} {
  global block delay_cell delay_buffers
  if {$cell eq ""} {
    set cell $delay_cell
  }
  lassign [centre [[$input getInst] getBBox]] x y
  for {set index 0} {$index < $count} {incr index} {
    set upstream [$input getNet]
    set name clkdelay_$delay_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set between [odb::dbNet_create $block ${name}_net]
    $between setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $between
    $input connect $between
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    incr delay_buffers
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# SKEW TRIM
# The tree builder balances the branches behind clock gates only coarsely: at the slow corner the
# groups' mean latencies spread over 80 ps in the slice. On each clock, every group more than 45 ps
# ahead of the 99th percentile gets buffers in front of its driver until it lies within 25 ps of it.
set step 15.0
set trim_report {}
for {set round 0} {$round < 3} {incr round} {
  set means {}
  dict for {net pins} [leaf_groups] {
    dict lappend means [clock_root $net] [list [mean_latency $pins] $net]
  }
  set inserted 0
  dict for {root entries} $means {
    set entries [lsort -real -index 0 $entries]
    set reference [lindex $entries [expr {int(0.99 * [llength $entries])}] 0]
    foreach entry $entries {
      lassign $entry mean net
      if {$reference - $mean <= 45.0} break
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [set input [clock_input $driver]] eq ""} continue
      set count [expr {max(1, int(round(($reference - 25.0 - $mean) / $step)))}]
      insert_delay $input $count
      incr inserted $count
    }
    lappend trim_report [format "round %d, %s: reference %.1f ps, earliest group %.1f ps" $round $root $reference [lindex $entries 0 0]]
  }
  lappend trim_report "round $round: $inserted buffers"
  if {!$inserted} break
  global_connect
  estimate_parasitics -placement
}

# SRAM CONNECTION
# Each SRAM clock pin gets a chain of its own from a buffer beside the clock's root: delay cells
# and a buffer at the pin. Hanging the SRAMs on the register tree loaded its
# nets and spread the flip-flops' latency. The SRAMs' inputs need 50 ps of hold at every corner, so
# each chain is set to 40 ps ahead of the mean flip-flop latency on its clock.
set flop_means {}
dict for {net pins} [leaf_groups] {
  dict lappend flop_means [clock_root $net] {*}$pins
}
dict for {root pins} $flop_means {
  dict set flop_means $root [mean_latency $pins]
}

proc new_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set chain_cell HB4xp67_ASAP7_75t_L
set sram_heads {}
set sram_report {}
dict for {pin root} $sram_clocks {
  set index [llength $sram_report]
  set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  lassign [centre [$pin getBBox]] pin_x pin_y
  set root_driver [net_driver $root]
  if {$root_driver ne ""} {
    lassign [centre [$root_driver getBBox]] root_x root_y
  } else {
    lassign [centre [[lindex [$root getBTerms] 0] getBBox]] root_x root_y
  }
  if {![dict exists $sram_heads $root]} {
    set head [new_buffer BUFx12f_ASAP7_75t_L clksram_head_[dict size $sram_heads] $root_x $root_y]
    set middle [odb::dbNet_create $block clksram_[dict size $sram_heads]_trunk]
    $middle setSigType CLOCK
    [$head findITerm A] connect $root
    [$head findITerm Y] connect $middle
    dict set sram_heads $root $middle
  }
  set tail [new_buffer BUFx4_ASAP7_75t_L clksram_tail_$index $pin_x $pin_y]
  set end [odb::dbNet_create $block clksram_${index}_pin]
  $end setSigType CLOCK
  [$tail findITerm A] connect [dict get $sram_heads $root]
  [$tail findITerm Y] connect $end
  $pin connect $end

  set target [expr {[dict get $flop_means [clock_root $root]] - 40.0}]
  estimate_parasitics -placement
  set latency [get_property [get_pins $pin_name] arrival_max_rise]
  set cell_step 65.0
  for {set attempt 0} {$attempt < 3 && $target - $latency > $cell_step} {incr attempt} {
    set count [expr {max(1, int(floor(($target - $latency) / $cell_step)))}]
    set before $latency
    insert_delay [$tail findITerm A] $count $chain_cell
    estimate_parasitics -placement
    set latency [get_property [get_pins $pin_name] arrival_max_rise]
    set cell_step [expr {max(30.0, ($latency - $before) / $count)}]
  }
  if {$target - $latency > 7.0} {
    insert_delay [$tail findITerm A] [expr {int(round(($target - $latency) / $step))}]
    estimate_parasitics -placement
    set latency [get_property [get_pins $pin_name] arrival_max_rise]
  }
  lappend sram_report [format "%s at %.1f ps against a target of %.1f ps" $pin_name $latency $target]
}

# BLOCK TRUNK
# The blocks' clock pins hang on a trunk of their own, a tree over those pins alone from a buffer
# beside the clock port. The trunk and the register tree are then aligned at the slow corner, so
# that a block's flip-flops, whose latency inside the block its views record, see the clock with
# the top's own.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set trunk_report {}
if {[dict size $block_clocks]} {
  set root [lindex [dict values $block_clocks] 0]
  set port [lindex [$root getBTerms] 0]
  lassign [centre [$port getBBox]] port_x port_y
  set trunk_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clktrunk_root]
  set trunk [odb::dbNet_create $block clktrunk]
  $trunk setSigType CLOCK
  [$trunk_root findITerm A] connect $root
  [$trunk_root findITerm Y] connect $trunk
  $trunk_root setLocation [expr {$port_x + round(5 * $dbu)}] $port_y
  $trunk_root setPlacementStatus PLACED
  set block_pins {}
  dict for {pin net} $block_clocks {
    $pin connect $trunk
    lappend block_pins [[$pin getInst] getName]/clk
  }
  clock_tree_synthesis -clk_nets clktrunk -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
    -distance_between_buffers 100 -dont_use_dummy_load
  estimate_parasitics -placement

  set inside 0.0
  foreach name $::env(BLOCKS) {
    set source [open $::env(BLOCK_VIEWS)/${name}_SS.latency]
    set inside [expr {max($inside, [string trim [read $source]])}]
    close $source
  }
  set top_pins {}
  dict for {net pins} [leaf_groups] {
    if {[clock_root $net] eq [$port getName]} {
      lappend top_pins {*}$pins
    }
  }
  set top_mean [mean_latency $top_pins]
  set pin_mean [mean_arrival $block_pins]
  set gap [expr {$top_mean - $pin_mean - $inside}]
  lappend trunk_report [format "block pins %.1f ps, inside the block %.1f ps, top flip-flops %.1f ps" $pin_mean $inside $top_mean]
  set count [expr {int(round(abs($gap) / $step))}]
  if {$count && $gap > 0} {
    insert_delay [$trunk_root findITerm A] $count
  } elseif {$count} {
    # The register tree starts later: its loads on the port's net move behind a delay chain.
    set chain [odb::dbNet_create $block clkregs_delayed]
    $chain setSigType CLOCK
    foreach iterm [$root getITerms] {
      if {[$iterm getInst] eq $trunk_root} continue
      $iterm disconnect
      $iterm connect $chain
    }
    set head [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] clkregs_delay]
    [$head findITerm A] connect $root
    [$head findITerm Y] connect $chain
    $head setLocation [expr {$port_x + round(5 * $dbu)}] $port_y
    $head setPlacementStatus PLACED
    insert_delay [$head findITerm A] [expr {$count - 1}]
  }
  estimate_parasitics -placement
  lappend trunk_report [format "%+d delay buffers; block pins then %.1f ps, top flip-flops %.1f ps" \
    [expr {$gap > 0 ? $count : -$count}] [mean_arrival $block_pins] [mean_latency $top_pins]]
}

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
check_macros
check_supplies

# REPORTS
estimate_parasitics -placement
set latencies {}
dict for {net pins} [leaf_groups] {
  foreach pin $pins {
    lappend latencies [get_property $pin arrival_max_rise]
  }
}
set latencies [lsort -real $latencies]
set report [open $out/reports/6_cts.rpt w]
puts $report [join $trim_report \n]
puts $report "delay buffers $delay_buffers"
puts $report [join $sram_report \n]
puts $report [join $trunk_report \n]
puts $report [format "flip-flop clock latency at SS, placement estimate: %.1f to %.1f ps, spread %.1f ps" \
  [lindex $latencies 0] [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
dict for {pin root} $sram_clocks {
  set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  puts $report [format "%s clock latency %.1f ps" $pin_name [get_property [get_pins $pin_name] arrival_max_rise]]
}
dict for {step seconds} $step_seconds {
  puts $report "$step $seconds s"
}
close $report

write_db $out/6_cts.odb
