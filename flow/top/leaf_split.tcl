# The builder's clusters keep to 50 um, but in top run 7 one leaf buffer drove 7 flip-flops
# spread over 153 um of the spine, the farthest 90.6 um away, and its clock pin read 67 ps
# of slew at TT against 60. No other leaf reached further than 41.3 um. A leaf whose farthest
# flip-flop lies beyond CTS_LEAF_REACH_UM is split at the middle of its sinks along their
# longer spread: the buffer goes to the centroid of one half, and a buffer of the same
# master, fed from the same net, drives the other half from its centroid.
proc leaf_reach {buffer} {
  lassign [[$buffer findITerm Y] getAvgXY] found x y
  set reach 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found sink_x sink_y
    set reach [expr {max($reach, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  return $reach
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_limit [expr {$::env(CTS_LEAF_REACH_UM) * $dbu}]
set leaf_splits 0
for {set round 0} {$round < 8} {incr round} {
  set far_leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(DFF|SDF|ASYNC)} [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops < 2} continue
    if {[leaf_reach [$driver getInst]] > $reach_limit} {
      lappend far_leaves [$driver getInst]
    }
  }
  if {![llength $far_leaves]} break
  foreach leaf $far_leaves {
    set net [[$leaf findITerm Y] getNet]
    set reach [leaf_reach $leaf]
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set near {}
    set far {}
    foreach sink [lrange $sinks 0 [expr {$half - 1}]] {
      lappend near [lindex $sink 0]
    }
    foreach sink [lrange $sinks $half end] {
      lappend far [lindex $sink 0]
    }
    incr leaf_splits
    # the first free name, since a tree that was split before already holds some
    set index $leaf_splits
    while {[$block findInst "clkbuf_leaf_split_$index"] ne "NULL" || [$block findNet "clkbuf_leaf_split_${index}_net"] ne "NULL"} {
      incr index
    }
    set name "clkbuf_leaf_split_$index"
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    lassign [centroid $far] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lassign [centroid $near] x y
    $leaf setLocation [expr {int($x)}] [expr {int($y)}]
    utl::report [format "Clock tree: %s reached %.1f um, split into %d sinks on it and %d on %s" \
      [$leaf getName] [expr {$reach / double($dbu)}] [llength $near] [llength $far] $name]
  }
}
if {$round == 8} {
  utl::error FLW 713 "leaves still reach beyond $::env(CTS_LEAF_REACH_UM) um after 8 rounds of splits"
}
utl::report "Clock tree: $leaf_splits leaf buffers split"
