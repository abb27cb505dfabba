set block [ord::get_db_block]
set lines {}

foreach {scene side} {slow max fast min} {
  set handle [sta::find_scene $scene]
  set worst [sta::worst_slack_scene $handle $side]
  set total [sta::total_negative_slack_scene_cmd $handle $side]
  lappend lines [format "%s %s worst slack %.1f ps, total negative slack %.1f ps" \
    $scene [expr {$side eq "max" ? "setup" : "hold"}] [expr {$worst * 1e12}] [expr {$total * 1e12}]]
}

# clock pins by kind; with both corners loaded the late arrival is the slow one, the early the fast one
set latencies {}
set counts {cells 0 taps 0 flops 0 gates 0 clock_buffers 0 hold_buffers 0}
set areas {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set group macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match clkbuf_* [$inst getName]]} {
      dict incr counts clock_buffers
    } elseif {[string match hold* [$inst getName]]} {
      dict incr counts hold_buffers
    }
    if {[regexp {^ICG} $name]} {
      set group gates
      dict incr counts gates
    } elseif {[regexp {^(DFF|SDF|ASYNC)} $name]} {
      set group registers
      dict incr counts flops
    } else {
      continue
    }
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![get_property $pin is_clock]} continue
    dict lappend latencies $group [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
dict for {group values} $latencies {
  foreach {scene index} {slow 0 fast 1} {
    set times [lsort -real [lmap value $values {lindex $value $index}]]
    lappend lines [format "%s clock latency at %s, %d pins: min %.1f, mean %.1f, max %.1f, spread %.1f ps" \
      $group $scene [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
lappend lines [format "cells %d (flip-flops %d, clock gates %d, clock buffers %d, hold buffers %d), %.0f um2" \
  {*}[lmap key {cells flops gates clock_buffers hold_buffers} {dict get $counts $key}] [dict get $areas cells]]
lappend lines [format "taps %d, %.0f um2, macros %.0f um2, core %.0f um2" \
  [dict get $counts taps] [dict get $areas taps] [dict get $areas macros] $core_area]
lappend lines [format "cells, taps and macros %.1f%% of the core" \
  [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]

set report [open $::env(REPORTS_DIR)/$::summary_report w]
foreach line $lines {
  utl::report $line
  puts $report $line
}
close $report
