source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing at each corner, bank paths apart: they are timed against the bank's Liberty model
set bank_pins [get_pins -of_objects [get_cells -filter "ref_name == cqm_bank" *]]
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
  set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
  utl::report [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}
set into_banks [get_property [lindex [find_timing_paths -to [get_pins -of_objects [get_cells -filter "ref_name == cqm_bank" *] -filter "direction == input"] -path_delay max -scenes slow] 0] slack]
set from_banks [get_property [lindex [find_timing_paths -from [get_pins -of_objects [get_cells -filter "ref_name == cqm_bank" *] -filter "direction == output"] -path_delay max -scenes slow] 0] slack]
utl::report [format "timing slow: worst setup into bank pins %s, out of bank pins %s" \
  $into_banks $from_banks]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# size: standard cells without taps, banks, and the L's own area
set cells 0
set taps 0
set cell_area 0
set macro_area 0
set vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
    dict incr vt $flavour
  }
}
set die_area 0
set points {}
foreach {x y} $::env(DIE_AREA) {
  lappend points $x $y
}
lappend points {*}[lrange $points 0 1]
for {set i 0} {$i < [llength $points] - 2} {incr i 2} {
  lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
  set die_area [expr {$die_area + $x0 * $y1 - $x1 * $y0}]
}
set die_area [expr {abs($die_area) / 2}]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
utl::report [format "cells %d (taps %d apart), cell area %.0f um2, banks %.0f um2" $cells $taps $cell_area $macro_area]
utl::report [format "L area %.0f um2, utilization of the L %.1f%%, of the free rows %.1f%%" $die_area \
  [expr {100 * ($cell_area + $macro_area) / $die_area}] [expr {100 * $cell_area / $row_area}]]
utl::report "threshold flavours: $vt"
