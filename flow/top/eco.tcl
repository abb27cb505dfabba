# The top's last repairs on the finished database: slew and capacitance by buffering where a
# pin is over its limit, then hold by threshold-voltage swaps, then hold by buffering where the
# swaps leave any. After a buffer is added the top is routed again. Run by make top-eco.
set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(ECO_SOURCE_DIR)
set start [clock seconds]

proc report_step {text} {
  utl::report [format "eco: %s (%d s)" $text [expr {[clock seconds] - $::start}]]
}

proc report_eco_timing {stage} {
  foreach scene $::env(CORNERS) {
    set handle [sta::find_scene $scene]
    foreach side {max min} check {setup hold} {
      utl::report [format "eco %s: %s %s worst slack %.2f ps, total negative slack %.2f ps" $stage $scene \
        $check [expr {[sta::worst_slack_scene $handle $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $handle $side] * 1e12}]]
    }
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

# hold endpoints below the given slack in ps
proc hold_endpoints {limit} {
  set pins {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

# the routed top, both corners, and the extracted parasitics for each
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $source_dir/6_1_fill.odb
log_cmd read_sdc $source_dir/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The repair times the nets that it makes or splits on their global routes, so the
# estimate is made first. The parasitics read after it replace it on every other net.
log_cmd estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $source_dir/6_final.spef
}
report_step "design and parasitics read"
report_eco_timing before

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set terminals {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set terminals [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Slew and capacitance on the extracted parasitics first, and only outright violations (a
# margin of ECO_SLEW_MARGIN percent), since every change costs a detailed route around it.
# The repair runs ahead of the swaps: after a replace_cell, repair_design stops with
# EST-0104 (inconsistent parasitics state), which reading the parasitics again does not
# clear (cqm_top route record, Run 9). No fanout limit is set, and the fanout count is not
# read (it crashes the timer without one). An empty ECO_SLEW_MARGIN leaves it out.
proc within_margin {slack limit margin} {
  return [expr {$limit <= 0 || $slack >= $limit * $margin / 100.0}]
}
set fillers_removed 0
set repaired {}
if {![env_var_exists_and_non_empty ECO_SLEW_MARGIN]} {
  report_step "slew and capacitance left as routed"
} elseif {[within_margin [sta::max_slew_check_slack] [sta::max_slew_check_limit] $::env(ECO_SLEW_MARGIN)]
    && [within_margin [sta::max_capacitance_check_slack] [sta::max_capacitance_check_limit] $::env(ECO_SLEW_MARGIN)]} {
  report_step "every pin's slew and capacitance within the repair's margin, nothing repaired"
} else {
  log_cmd remove_fillers
  set fillers_removed 1
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  # cells that the repair added or resized
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set repaired $name [expr {[dict exists $masters $name] ? "resized" : "added"}]
    }
  }
  utl::report "eco: [dict size $repaired] cells added or resized by the slew and capacitance repair"
  report_step "slew and capacitance repaired"
}

# Hold by threshold-voltage swaps, which keep every cell in place and every wire valid
# (flow/top/eco_vt_swap.tcl). Swapped cells do not count as changed below.
if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] && [env_var_exists_and_non_empty ECO_VT_SWAP]} {
  source $eco_dir/eco_vt_swap.tcl
  set swaps [vt_swap_hold $::env(ECO_HOLD_MARGIN) $::env(SETUP_SLACK_MARGIN)]
  utl::report "eco: $swaps cells swapped to a slower threshold voltage"
  report_step "threshold-voltage swaps made"
  report_eco_timing "after the swaps"
}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The database is written as it stands, wires untouched, when no cell was added or resized
# and no hold slack is negative. The hold margin covers the estimated parasitics of nets
# that a repair makes; a swap makes none, and every net keeps its extracted parasitics, so
# the test here is against zero.
utl::report "eco: [llength [hold_endpoints 0]] hold endpoints under 0 ps, [llength [hold_endpoints $::env(ECO_HOLD_MARGIN)]] under the margin"
set clean [expr {![dict size $repaired]}]
if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] && [llength [hold_endpoints 0]]} {
  set clean 0
}
if {$clean} {
  utl::report "eco: no repair left that needs a cell added or moved; no route"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  report_step done
  exit
}

# After a replace_cell on the extracted parasitics, repair_timing stops with EST-0104 as
# repair_design does (cqm_top ECO stage record). Where hold is left under the margin after
# swaps were tried, the session ends without a database, and make top-eco runs the stage
# again with ECO_VT_SWAP empty, which repairs slew and hold by buffering alone.
if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] && [llength [hold_endpoints $::env(ECO_HOLD_MARGIN)]]
    && [info exists ::vt_swap_tried] && $::vt_swap_tried} {
  set file [open $::env(RESULTS_DIR)/6_1_eco_buffering w]
  puts $file "[llength [hold_endpoints $::env(ECO_HOLD_MARGIN)]] hold endpoints under $::env(ECO_HOLD_MARGIN) ps after $::vt_swap_tried trial swaps"
  close $file
  utl::report "eco: hold left under the margin after the swaps; the stage runs again with buffering alone"
  report_step done
  exit
}
if {!$fillers_removed} {
  log_cmd remove_fillers
}

# hold repair, where an endpoint lies under the margin
if {![env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
  report_step "hold left as routed"
} elseif {[llength [hold_endpoints $::env(ECO_HOLD_MARGIN)]]} {
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  report_step "hold repaired"
} else {
  report_step "no hold endpoint under $::env(ECO_HOLD_MARGIN) ps, hold left as routed"
}

# Endpoints that the repair gives up on (RSZ-0064) get a buffer of their own. The delay
# cells of the library are on the don't-use list, so the hold buffer is used.
set leftovers [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? [hold_endpoints $::env(ECO_HOLD_MARGIN)] : {}}]
utl::report "eco: [llength $leftovers] hold endpoints left below the margin after repair"
foreach pin $leftovers {
  utl::report "eco: buffer before [get_full_name $pin]"
  insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $pin
}

# new and resized cells
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $repaired $name]} {
    incr [dict get $repaired $name]
  } elseif {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  dict set changed $name $inst
}
utl::report "eco: $added cells added, $resized resized"

# legalize only the changed cells, with the rest of the placement held
log_cmd global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set locations [dict map {name inst} $changed {$inst getLocation}]
log_cmd detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# nets whose terminals changed or moved
set rerouted {}
foreach inst [dict values $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set now [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {![dict exists $terminals $name] || [dict get $terminals $name] ne $now} {
    dict set rerouted $name $net
  }
}
set moved 0
dict for {name inst} $changed {
  if {[dict get $locations $name] ne [$inst getLocation]} {
    incr moved
  }
}
foreach net [dict values $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
log_cmd global_route -end_incremental

# The whole top is routed again from its guides. The incremental router, given the old
# wires, took up nets that it read back with corner and end-of-line spacing violations,
# and stopped (DRT-1231) on untouched flip-flops whose old wire met an M2 pin across the
# edge of a routing window, away from the pin's access point; retried pin by pin, a new
# pin failed in each attempt. Routed afresh, with their non-default rules, the nets meet
# the same conditions as in the flow's own route.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::report "eco: $moved changed cells moved by legalization, [dict size $rerouted] nets globally routed again,\
  $destroyed wires destroyed"

# the clk pin's net keeps its single M7 column (flow/top/clock_pin_guide.tcl)
source $eco_dir/clock_pin_guide.tcl
report_step "placed and globally routed"

# every net left without wires must have route guides
set unrouted 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr unrouted
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco: [llength $unguided] nets to route have no route guides: [lrange $unguided 0 9]"
}
utl::report "eco: $unrouted nets to route in detail"

# detailed route with the flow's settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ?
  $::env(DETAILED_ROUTE_ARGS) : [concat $route_args {-verbose 1 -drc_report_iter_step 5}]}]
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_route_drc.rpt {*}$route_args
report_step "detailed routed"
check_antennas -report_file $::env(REPORTS_DIR)/6_1_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_eco_timing "after routing, parasitics of the new nets estimated"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
report_step done
