# The top's own steps on the built clock tree, sourced by the clock tree stage (flow/6_cts.tcl) after
# the tree builder and before the tree is timed and balanced.

# LEAF PARTITION
# The tree builder scales a net's sink coordinates by the x and y spans of its sinks separately, and
# its diameter limit by the smaller span, so on a long, narrow gated net its limit of 30 um stretches
# along the long side: the top's whole-line registers got BUFx8 leaves whose 12 flip-flops spanned up
# to 190 um, with clock-pin slew up to 202 ps at TT (run T33e). Here the flip-flops of all the leaves
# that share a parent net are shared out among those leaves again by location: the set is halved along
# the longer side of its box, in proportion to the leaves on each side, until each part has one
# leaf, and each leaf buffer moves to the centre of its part. Leaf count, buffers and levels stay.
source flow/partition.tcl

proc sink_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [centre [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Shares the flip-flops of the given leaf buffers out among them, and returns how many moved.
proc share_leaves {leaves} {
  set points {}
  foreach leaf $leaves {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [centre [[$iterm getInst] getBBox]] x y
      lappend points [list $x $y $iterm]
    }
  }
  set moved 0
  foreach leaf $leaves part [partition_points $points [llength $leaves]] {
    set net [[$leaf findITerm Y] getNet]
    set sx 0
    set sy 0
    foreach iterm $part {
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
        incr moved
      }
      lassign [centre [[$iterm getInst] getBBox]] x y
      incr sx $x
      incr sy $y
    }
    set box [$leaf getBBox]
    $leaf setLocation [expr {$sx / [llength $part] - ([$box xMax] - [$box xMin]) / 2}] \
      [expr {$sy / [llength $part] - ([$box yMax] - [$box yMin]) / 2}]
    $leaf setPlacementStatus PLACED
  }
  return $moved
}

proc widest_leaf {leaves} {
  set widest 0
  foreach leaf $leaves {
    set widest [expr {max($widest, [sink_span [[$leaf findITerm Y] getNet]])}]
  }
  return $widest
}

# A leaf is a clock buffer whose net reaches flip-flops only. Leaves are first shared out among those
# with the same parent net. Where a leaf still spans more than 60 um, as under a parent with one or
# two leaves, the leaves of all parents below the same grandparent net are shared out together.
set leaf_parents {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm Y] getNet]
  if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK" || ![only_flops $leaf]} continue
  set parent [[$inst findITerm A] getNet]
  if {$parent eq "NULL"} continue
  dict lappend leaf_parents $parent $inst
}
set all_leaves [concat {*}[dict values $leaf_parents]]
set widest_before [widest_leaf $all_leaves]
set shared 0
set flops_moved 0
set wide_parents {}
dict for {parent leaves} $leaf_parents {
  if {[widest_leaf $leaves] <= 40 * $dbu} continue
  incr shared
  incr flops_moved [share_leaves $leaves]
  if {[widest_leaf $leaves] > 60 * $dbu} {
    lappend wide_parents $parent
  }
}
set grandparents {}
foreach parent $wide_parents {
  set driver [net_driver $parent]
  if {$driver eq "" || [set input [clock_input $driver]] eq "" || [$input getNet] eq "NULL"} continue
  dict set grandparents [$input getNet] 1
}
set regrouped 0
dict for {grandparent unused} $grandparents {
  set leaves {}
  foreach iterm [$grandparent getITerms] {
    if {[$iterm isOutputSignal]} continue
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [set parent [$output getNet]] eq "NULL"} continue
    if {[dict exists $leaf_parents $parent]} {
      lappend leaves {*}[dict get $leaf_parents $parent]
    }
  }
  if {[llength $leaves] < 2} continue
  incr regrouped
  incr flops_moved [share_leaves $leaves]
}
lappend level_report [format "leaf partition: %d parent nets and %d grandparent nets shared out, %d flip-flops moved to another leaf; widest leaf %.1f um before, %.1f um after (half perimeter of its flip-flops)" \
  $shared $regrouped $flops_moved [expr {double($widest_before) / $dbu}] [expr {double([widest_leaf $all_leaves]) / $dbu}]]
