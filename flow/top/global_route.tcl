source $::env(COMMON_FLOW_DIR)/scan_sizes.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# bank edges
set pin_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cqm_bank"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend pin_edges [list [$box xMin] [$box xMax] [$box yMax] 1]
  } else {
    lappend pin_edges [list [$box xMin] [$box xMax] [$box yMin] -1]
  }
}

# Long spine buses filled the M6 tracks next to the banks' pin edges, so nets into bank
# pins had no room left to jog and crossed the banks' M6 obstruction (top run 4). M6 is
# closed in a strip as deep as the rows' halo (MACRO_ROWS_HALO_Y) along each pin edge, which
# keeps the buses off and leaves M4 there to the jogs.
set depth [ord::microns_to_dbu 1.08]
foreach edge $pin_edges {
  lassign $edge x0 x1 y side
  set y1 [expr {$y + $side * $depth}]
  odb::dbObstruction_create $block [$tech findRoutingLayer 6] $x0 [expr {min($y, $y1)}] $x1 [expr {max($y, $y1)}]
}

# North pins reach the spine on about 145 um of wire, down a channel or over a bank, which
# the port's driver could not take to the slew limit at minimum spacing (377 and 446 ps at
# SS in top run 4). Twice the spacing from M4 up removes most of the coupling. A wider wire
# would also cut the resistance, but its vias break the layers' rectangle-only rule
# (LEF58_RECTONLY), which the router could not repair (1,455 markers after six passes).
# The global router drops the rule on a net where a channel runs short of tracks (GRT-0273).
create_ndr -name north_pins -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
set rule [$block findNonDefaultRule north_pins]
set north_nets 0
foreach port [$block getBTerms] {
  set box [$port getBBox]
  if {[$box yMax] < [$die yMax] || [$port getNet] eq "NULL"} continue
  set net [$port getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  $net setNonDefaultRule $rule
  incr north_nets
}
utl::report "North pin nets on the wide M7 rule: $north_nets"
