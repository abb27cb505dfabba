source $::env(COMMON_FLOW_DIR)/clock_tree_setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spine between the bank rows
set lower_edge 0
set upper_edge [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cqm_bank"} continue
  if {[$inst getOrient] eq "R0"} {
    set lower_edge [expr {max($lower_edge, [[$inst getBBox] yMax])}]
  } else {
    set upper_edge [expr {min($upper_edge, [[$inst getBBox] yMin])}]
  }
}

# The clk pin sits over bank 5, so its wire crosses the bank on M7 to a root buffer at
# the middle of the spine. The register tree and the bank taps both start from there.
set port_net [[$block findBTerm clk] getNet]
set root_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
set root [odb::dbInst_create $block $root_master clkbuf_root]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK

set sinks {}
foreach iterm [$port_net getITerms] {
  lappend sinks $iterm
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net

set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
set root_y [expr {($lower_edge + $upper_edge) / 2}]
$root setLocation [expr {$root_x - [$root_master getWidth] / 2}] $root_y
$root setPlacementStatus PLACED
utl::report [format "Clock tree: root buffer %s at (%.2f, %.2f) um, %d sinks moved to clk_root" \
  [$root_master getName] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [llength $sinks]]
