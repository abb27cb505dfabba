set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_stages $::env(CTS_TAP_STAGES)
set tolerance [expr {$::env(CTS_BALANCE_TOLERANCE_PS) * 1e-12}]
set root [$block findInst clkbuf_root]
set root_net [$block findNet clk_root]
set_propagated_clock [all_clocks]

# bank insertion delay at the slow corner, the middle of its timing view's clock tree path
set bank_lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *cqm_bank_slow.lib]
set stream [open $bank_lib]
set liberty [read $stream]
close $stream
if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $liberty -> time_unit]} {
  error "no time unit in $bank_lib"
}
set scale [expr {$time_unit eq "ps" ? 1e-12 : 1e-9}]
foreach kind {min max} {
  set start [string first "timing_type : ${kind}_clock_tree_path;" $liberty]
  if {$start < 0 || ![regexp -start $start {values\s*\(\s*"([0-9.eE+-]+)} $liberty -> value]} {
    error "no ${kind}_clock_tree_path in $bank_lib"
  }
  set tree_path($kind) [expr {$value * $scale}]
}
set bank_insertion [expr {($tree_path(min) + $tree_path(max)) / 2}]
utl::report [format "Clock tree: bank insertion delay %.1f to %.1f ps at the slow corner, balanced at %.1f ps" \
  [expr {$tree_path(min) * 1e12}] [expr {$tree_path(max) * 1e12}] [expr {$bank_insertion * 1e12}]]

proc new_buffer {name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# puts a buffer at (x, y) between a driver's net and the given loads
proc split_net {name net loads x y} {
  set block [ord::get_db_block]
  set buffer [new_buffer $name $x $y]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Each bank's clock pin gets a chain of equal length from the root, laid along the spine
# and up or down to the pin, one stage at each equal step of the way. The last stage
# stands just outside the bank's pin edge.
lassign [[$root findITerm Y] getAvgXY] found root_x root_y
set taps {}
foreach entry $::detached_macro_clocks {
  lassign $entry pin_name
  set bank_name [lindex [split $pin_name /] 0]
  set bank [$block findInst $bank_name]
  set iterm [$bank findITerm [lindex [split $pin_name /] 1]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set offset [expr {2 * $dbu}]
  set end_y [expr {[$bank getOrient] eq "R0" ? [[$bank getBBox] yMax] + $offset : [[$bank getBBox] yMin] - $offset}]
  set across [expr {abs($pin_x - $root_x)}]
  set length [expr {$across + abs($end_y - $root_y)}]

  set net $root_net
  for {set stage 1} {$stage <= $tap_stages} {incr stage} {
    set distance [expr {$length * $stage / double($tap_stages)}]
    if {$distance <= $across} {
      set x [expr {$root_x + ($pin_x > $root_x ? 1 : -1) * $distance}]
      set y $root_y
    } else {
      set x $pin_x
      set y [expr {$root_y + ($end_y > $root_y ? 1 : -1) * ($distance - $across)}]
    }
    set buffer [new_buffer "clkbuf_tap_${bank_name}_$stage" $x $y]
    set output [odb::dbNet_create $block "clknet_tap_${bank_name}_$stage"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  $iterm connect $net
  dict set taps $bank_name [list $pin_name $net $pin_x $end_y]
  utl::report [format "Clock tree: %s tapped by %d stages over %.1f um" $pin_name $tap_stages [expr {$length / double($dbu)}]]
}
estimate_parasitics -placement

proc register_latency {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match u_bank* [get_full_name $pin]]} continue
    set total [expr {$total + [sta::time_ui_sta [get_property $pin arrival_max_rise]]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc bank_arrival {pin_name} {
  sta::time_ui_sta [get_property [get_pins $pin_name] arrival_max_rise]
}

# the register tree is delayed at its root while the banks arrive late on average
set delays 0
for {set round 0} {$round < 20} {incr round} {
  set target [expr {[register_latency] - $bank_insertion}]
  set late 0.0
  dict for {bank_name tap} $taps {
    set late [expr {$late + [bank_arrival [lindex $tap 0]] - $target}]
  }
  set late [expr {$late / [dict size $taps]}]
  if {$late <= $tolerance} break
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkbuf_tap_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  incr delays
  split_net "clkbuf_delay_root_$delays" $root_net $loads $root_x $root_y
  estimate_parasitics -placement
}
utl::report "Clock tree: $delays delay buffers at the root of the register tree"

# Each early bank then gets buffers in series before its pin. The count comes from the
# delay that one buffer added, measured on the first.
set target [expr {[register_latency] - $bank_insertion}]
set step 15e-12
dict for {bank_name tap} $taps {
  lassign $tap pin_name net pin_x end_y
  set added 0
  for {set round 0} {$round < 6} {incr round} {
    set arrival [bank_arrival $pin_name]
    set early [expr {$target - $arrival}]
    if {$early <= $tolerance} break
    set count [expr {max(1, round($early / $step))}]
    set pin_iterm [[$block findInst $bank_name] findITerm [lindex [split $pin_name /] 1]]
    for {set index 0} {$index < $count} {incr index} {
      incr added
      split_net "clkbuf_tap_${bank_name}_delay_$added" [$pin_iterm getNet] [list $pin_iterm] $pin_x $end_y
    }
    estimate_parasitics -placement
    set gained [expr {([bank_arrival $pin_name] - $arrival) / $count}]
    if {$gained > 1e-12} {
      set step $gained
    }
  }
  utl::report [format "Clock tree: %s arrives at %.1f ps, target %.1f ps, %d delay buffers" \
    $pin_name [expr {[bank_arrival $pin_name] * 1e12}] [expr {$target * 1e12}] $added]
}

source [file join [file dirname [info script]] leaf_split.tcl]
estimate_parasitics -placement

# the buffers were placed where they belong in the tree, and legalized only now
detailed_placement
source $::env(COMMON_FLOW_DIR)/post_cts_constraints.tcl

set ::summary_report 4_clock_tree.rpt
source $::env(COMMON_FLOW_DIR)/report_summary.tcl
