# Runs the clock tree's leaf split (flow/top/leaf_split.tcl) on a database with a built tree,
# at the reach given in CTS_LEAF_REACH_UM, and fails unless it split at least
# LEAF_SPLIT_MIN leaves and left no leaf that drives flip-flops beyond the reach. The
# database is not written back.
read_db $::env(LEAF_SPLIT_ODB)
source [file join [file dirname [info script]] .. flow top leaf_split.tcl]

set limit [expr {$::env(CTS_LEAF_REACH_UM) * $dbu}]
set worst 0
set leaves 0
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
  incr leaves
  set worst [expr {max($worst, [leaf_reach [$driver getInst]])}]
}
if {$leaves == 0} {
  puts "FAIL leaf split: no leaf buffer found"
  exit 1
}
set message [format "%d splits, %d leaves, farthest flip-flop %.1f um from its leaf buffer, reach %s um" \
  $leaf_splits $leaves [expr {$worst / double($dbu)}] $::env(CTS_LEAF_REACH_UM)]
if {$leaf_splits < $::env(LEAF_SPLIT_MIN) || $worst > $limit} {
  puts "FAIL leaf split: $message"
  exit 1
}
puts "PASS leaf split: $message"
