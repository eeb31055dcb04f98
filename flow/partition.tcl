# Placement-driven partitions that the clock-tree and global-routing stages share.

# Shares points out into count parts by location: the set is halved along the longer side of its box,
# in proportion to the parts on each side, until each part is one. points: {x y item} triples; returns
# count lists of items.
proc partition_points {points count} {
  if {$count <= 1} {
    return [list [lmap point $points {lindex $point 2}]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set low [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * double($low) / $count))}]
  return [concat [partition_points [lrange $sorted 0 [expr {$cut - 1}]] $low] \
                 [partition_points [lrange $sorted $cut end] [expr {$count - $low}]]]
}

# FANOUT TREE
# Puts the loads of a net behind a tree of buffers: the loads are shared out by location into groups of
# at most fanout, each group goes behind a new buffer at its centre, and the new buffers are the next
# level's loads, until the net's driver has at most fanout loads. The buffers are placed at their
# groups' centres and left to the next legalization. Returns the number of buffers added.
proc build_fanout_tree {net fanout master} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set name [$net getName]
  set added 0
  for {set level 0} {1} {incr level} {
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    if {[llength $points] <= $fanout} {
      return $added
    }
    set groups [expr {([llength $points] + $fanout - 1) / $fanout}]
    set index 0
    foreach part [partition_points $points $groups] {
      set buffer [odb::dbInst_create $block $cell fanout_${name}_${level}_$index]
      set below [odb::dbNet_create $block fanout_${name}_${level}_${index}_net]
      set sx 0
      set sy 0
      foreach iterm $part {
        set box [[$iterm getInst] getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
        $iterm disconnect
        $iterm connect $below
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $below
      $buffer setLocation [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]
      $buffer setPlacementStatus PLACED
      incr index
      incr added
    }
  }
}
