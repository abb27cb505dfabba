# cells added by placement and repair get their supplies here, since the flow connects them only at the end
global_connect

estimate_parasitics -placement

set block [ord::get_db_block]
set lines {}

foreach {scene side} {slow max fast min} {
  set handle [sta::find_scene $scene]
  set worst [sta::worst_slack_scene $handle $side]
  set total [sta::total_negative_slack_scene_cmd $handle $side]
  lappend lines [format "%s %s worst slack %.1f ps, total negative slack %.1f ps" \
    $scene [expr {$side eq "max" ? "setup" : "hold"}] [expr {$worst * 1e12}] [expr {$total * 1e12}]]
}

set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
set gates 0
set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^(SDF|DFF|ASYNC)} $name]} {
    incr flops
  }
  if {[regexp {^ICG} $name]} {
    incr gates
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr vt_count $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

lappend lines [format "cells %d (flip-flops %d, clock gates %d), cell area %.0f um2, macros %.0f um2" \
  $cells $flops $gates $cell_area $macro_area]
lappend lines [format "core %.0f um2, cells and macros %.1f%%" $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
lappend lines [format "Vt mix LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
  {*}[lmap vt {L R SL} {expr {100.0 * [dict get $vt_count $vt] / max($cells, 1)}}]]

set report [open $::env(REPORTS_DIR)/3_place_summary.rpt w]
foreach line $lines {
  utl::report $line
  puts $report $line
}
close $report

report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner slow -format end -group_path_count 20
