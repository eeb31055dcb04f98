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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A net that drives clock buffers or gates besides flip-flops feeds other groups, which a delay in
# front of its driver would make late too.
proc only_flops {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![is_flop [$iterm getInst]]} {
      return 0
    }
  }
  return 1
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
# The tree's nets keep the default width and spacing: with double spacing on its upper nets, M5 and
# M6 in the slice overflowed at global routing.
# Leaf clusters hold at most 12 sinks within 30 um. With 16 sinks within 40 um, BUFx8 leaves of the
# commit buffer's gated lines and of the MAC's staging registers gave 66 pins over 55 ps at TT, up to
# 75.7 ps against the limit of 60 (run S9).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set started [clock seconds]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -dont_use_dummy_load -apply_ndr none
dict set step_seconds clock_tree_synthesis [expr {[clock seconds] - $started}]

# LEVEL STEPS
# A level's own steps on the built tree, before it is timed and balanced, stand in flow/cts_LEVEL.tcl,
# which the stage's key hashes for that level alone. They add their report lines to level_report.
set level_report {}
if {[file exists flow/cts_$design.tcl]} {
  source flow/cts_$design.tcl
}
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

# Moves the flip-flops on a clock net behind a new buffer placed among them, and returns that
# buffer's input.
set split_buffers 0
proc split_flops {net} {
  global block split_buffers
  set pins {}
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_flop [$iterm getInst]]} {
      lappend pins $iterm
      lassign [centre [[$iterm getInst] getBBox]] x y
      incr sx $x
      incr sy $y
    }
  }
  set name clksplit_$split_buffers
  incr split_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set below [odb::dbNet_create $block ${name}_net]
  $below setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $below
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $below
  }
  $buffer setLocation [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# SKEW TRIM
# The tree builder balances the branches behind clock gates only coarsely: at the slow corner the
# groups' mean latencies spread over 80 ps in the slice. On each clock, every group more than 45 ps
# ahead of the 99th percentile gets buffers in front of its driver until it lies within 25 ps of it.
# Where that driver feeds other groups too, the group's flip-flops first move behind a buffer of
# their own: one such group stayed 100 ps early in run S10, the slice's whole skew.
set step 15.0
set trim_report {}
for {set round 0} {$round < 3} {incr round} {
  set means {}
  dict for {net pins} [leaf_groups] {
    dict lappend means [clock_root $net] [list [mean_latency $pins] $net]
  }
  set inserted 0
  set mixed 0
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
      if {![only_flops $net]} {
        # The net also feeds other groups: its flip-flops move behind a buffer of their own, and the
        # delay goes in front of that buffer, which counts as one step.
        set input [split_flops $net]
        incr mixed
        incr count -1
        incr inserted
        if {$count < 1} continue
      }
      insert_delay $input $count
      incr inserted $count
    }
    lappend trim_report [format "round %d, %s: reference %.1f ps, earliest group %.1f ps" $round $root $reference [lindex $entries 0 0]]
  }
  lappend trim_report "round $round: $inserted buffers, $mixed early groups split from nets that feed other groups"
  if {!$inserted} break
  global_connect
  estimate_parasitics -placement
}

# SRAM CONNECTION
# Each SRAM clock pin gets a chain of its own from a buffer beside the clock's root: repeaters, delay
# cells and a buffer at the pin. Hanging the SRAMs on the register tree loaded its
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
  # A repeater every 100 um, first along x and then along y, carries the clock to the pin.
  set feed [dict get $sram_heads $root]
  set pitch [expr {round(100 * $dbu)}]
  set x $root_x
  set y $root_y
  set repeaters 0
  while {abs($pin_x - $x) + abs($pin_y - $y) > $pitch} {
    set along [expr {min($pitch, abs($pin_x - $x))}]
    set x [expr {$x + ($pin_x > $x ? $along : -$along)}]
    if {$along < $pitch} {
      set rest [expr {$pitch - $along}]
      set y [expr {$y + ($pin_y > $y ? $rest : -$rest)}]
    }
    set repeater [new_buffer BUFx8_ASAP7_75t_L clksram_${index}_repeater_$repeaters $x $y]
    [$repeater findITerm A] connect $feed
    set feed [odb::dbNet_create $block clksram_${index}_wire_$repeaters]
    $feed setSigType CLOCK
    [$repeater findITerm Y] connect $feed
    incr repeaters
  }
  set tail [new_buffer BUFx4_ASAP7_75t_L clksram_tail_$index $pin_x $pin_y]
  set end [odb::dbNet_create $block clksram_${index}_pin]
  $end setSigType CLOCK
  [$tail findITerm A] connect $feed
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
# The blocks' clock pins hang on a trunk of their own. It runs from a buffer beside the clock port
# along the strip, 20 um south of the blocks, with a repeater every 100 um, and a tap buffer under each
# block's pin drives that pin. Taps nearer the port get delay buffers until every pin sees the clock
# with the farthest. The trunk and the register tree are then aligned at the slow corner, so that a
# block's flip-flops, whose latency inside the block its views record, see the clock with the top's.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set trunk_report {}
if {[dict size $block_clocks]} {
  set root [lindex [dict values $block_clocks] 0]
  set port [lindex [$root getBTerms] 0]
  lassign [centre [$port getBBox]] port_x port_y

  set trunk_y ""
  set trunk_end 0
  dict for {pin net} $block_clocks {
    lassign [centre [$pin getBBox]] x y
    set trunk_y [expr {$trunk_y eq "" ? $y : min($trunk_y, $y)}]
    set trunk_end [expr {max($trunk_end, $x)}]
  }
  # The trunk runs 20 um south of the blocks' pins. At 3 um, global routing put up to 92.3 um of a
  # trunk net below M5 (T25), and the blocks' clock pins spread over 177 ps (T22); with the trunk
  # moved 9 um further south on T25's tree, a first global route kept 19.9 um of one trunk net below
  # M5 and the pins spread over 34 ps. At the end of the global-routing stage, after its incremental
  # routings, T29's trunk at 20 um still had up to 103.2 um below M5.
  set trunk_y [expr {$trunk_y - round(20 * $dbu)}]
  # Each tap and its delay cells stand 3 um north of the trunk, towards the block's pin, so that the
  # trunk reaches them by a vertical branch. Where a tap's first delay cell stood in the trunk's own
  # routing row, in the middle of a segment, the global router took the rest of that segment on M4
  # however the layer range was set: T36's clktrunk_0 ran 37.0 um on M4 from tap 0's delay cell to
  # repeater 1. With that one cell 2.2 um south of the row, the trunk routed alone kept every
  # east-west run on M6 (longest run below M5 on any trunk net 2.3 um, all pin access).
  set tap_y [expr {$trunk_y + round(3 * $dbu)}]

  set trunk_root [new_buffer BUFx16f_ASAP7_75t_L clktrunk_root [expr {$port_x + round(5 * $dbu)}] $port_y]
  [$trunk_root findITerm A] connect $root
  set net [clock_net clktrunk_0]
  [$trunk_root findITerm Y] connect $net
  set segments [list [list $port_x $net]]
  set pitch [expr {round(100 * $dbu)}]
  for {set x [expr {$port_x + $pitch}]} {$x < $trunk_end} {incr x $pitch} {
    set repeater [new_buffer BUFx16f_ASAP7_75t_L clktrunk_repeater_[llength $segments] $x $trunk_y]
    [$repeater findITerm A] connect $net
    set net [clock_net clktrunk_[llength $segments]]
    [$repeater findITerm Y] connect $net
    lappend segments [list $x $net]
  }

  set block_pins {}
  set taps {}
  dict for {pin old} $block_clocks {
    lassign [centre [$pin getBBox]] x y
    foreach segment $segments {
      if {[lindex $segment 0] <= $x} {
        set feed [lindex $segment 1]
      }
    }
    set name [[$pin getInst] getName]
    set tap [new_buffer BUFx12f_ASAP7_75t_L clktrunk_tap_[llength $taps] $x $tap_y]
    [$tap findITerm A] connect $feed
    set net [clock_net clktrunk_tap_[llength $taps]_net]
    [$tap findITerm Y] connect $net
    $pin connect $net
    lappend block_pins $name/clk
    lappend taps $tap
  }
  # The taps are balanced with the clock wires estimated on M6, where the trunk's east-west runs lie.
  # Balanced on M5's resistance, T30's eastern slices saw the clock 35 to 49 ps before the western ones
  # on the trunk's global routes, and their outputs missed hold at the top's registers by up to
  # 69.5 ps. The register tree is aligned to the trunk on M5 again below.
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement

  # The delay of one buffer in front of a tap is measured after each round, since it depends on the
  # tap's input wire.
  set tap_step $step
  set arrivals [lmap name $block_pins {get_property [get_pins $name] arrival_max_rise}]
  for {set round 0} {$round < 4} {incr round} {
    set latest [tcl::mathfunc::max {*}$arrivals]
    set counts {}
    foreach tap $taps arrival $arrivals {
      set count [expr {int(floor(($latest - $arrival) / $tap_step + 0.3))}]
      if {$count > 0} {
        insert_delay [$tap findITerm A] $count
      }
      lappend counts $count
    }
    lappend trunk_report [format "tap round %d: block pins %s ps, %s delay buffers at %.1f ps each" $round \
      [join [lmap value $arrivals {format %.1f $value}] " "] [join $counts " "] $tap_step]
    if {[tcl::mathop::+ {*}$counts] == 0} break
    estimate_parasitics -placement
    set before $arrivals
    set arrivals [lmap name $block_pins {get_property [get_pins $name] arrival_max_rise}]
    set steps {}
    foreach old $before new $arrivals count $counts {
      if {$count > 0} {
        lappend steps [expr {($new - $old) / $count}]
      }
    }
    set tap_step [expr {max(5.0, [tcl::mathop::+ {*}$steps] / [llength $steps])}]
  }
  set_wire_rc -clock -layer M5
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
  # Each round measures both sides again and takes the delay of a buffer from the last round's change.
  set chain_head ""
  set align_step $step
  for {set round 0} {$round < 5} {incr round} {
    set top_mean [mean_latency $top_pins]
    set pin_mean [mean_arrival $block_pins]
    set gap [expr {$top_mean - $pin_mean - $inside}]
    lappend trunk_report [format "alignment round %d: block pins %.1f ps, inside the block %.1f ps, top flip-flops %.1f ps" \
      $round $pin_mean $inside $top_mean]
    if {abs($gap) < 15.0} break
    set count [expr {max(1, int(round(abs($gap) / $align_step)))}]
    set inserted $count
    if {$gap > 0} {
      insert_delay [$trunk_root findITerm A] $count
    } else {
      if {$chain_head eq ""} {
        # The register tree starts later: its loads on the port's net move behind a delay chain.
        set chain [clock_net clkregs_delayed]
        foreach iterm [$root getITerms] {
          if {[$iterm getInst] eq $trunk_root} continue
          $iterm disconnect
          $iterm connect $chain
        }
        set chain_head [new_buffer $delay_cell clkregs_delay [expr {$port_x + round(5 * $dbu)}] $port_y]
        [$chain_head findITerm A] connect $root
        [$chain_head findITerm Y] connect $chain
        incr count -1
      }
      if {$count > 0} {
        insert_delay [$chain_head findITerm A] $count
      }
    }
    estimate_parasitics -placement
    set moved [expr {abs(([mean_latency $top_pins] - [mean_arrival $block_pins]) - ($top_mean - $pin_mean))}]
    set align_step [expr {max(5.0, $moved / $inserted)}]
  }
}

# SCAN ORDER
source flow/scan_order.tcl
# The level's own chains, as placement stitched them; the top's chains 0 to 7 run through the slices.
set scan_report [scan_order_by_leaf [dict get {mie_slice {0 1} mie_top {8 9}} $design]]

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
puts $report [join $level_report \n]
puts $report [join $trim_report \n]
puts $report "delay buffers $delay_buffers"
puts $report [join $sram_report \n]
puts $report [join $trunk_report \n]
puts $report [join $scan_report \n]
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
