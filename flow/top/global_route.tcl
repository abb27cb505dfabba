source $::env(COMMON_FLOW_DIR)/scan_sizes.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# The timing repair after global routing may take buffers out, and no slew repair follows
# it: in top trial 7a it removed one buffer of the scan_en tree, whose other buffer then
# drove 77 scan-enable pins at 454 ps against 320. Buffers stay in at this stage.
set ::env(SKIP_BUFFER_REMOVAL) 1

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
# closed in a strip 1.08 um deep along each pin edge, which keeps the buses off there. The
# rows end deeper than that (MACRO_ROWS_HALO_Y), so that M4, and M6 below the strip, are
# left to the jogs.
set depth [ord::microns_to_dbu 1.08]
foreach edge $pin_edges {
  lassign $edge x0 x1 y side
  set y1 [expr {$y + $side * $depth}]
  odb::dbObstruction_create $block [$tech findRoutingLayer 6] $x0 [expr {min($y, $y1)}] $x1 [expr {max($y, $y1)}]
}

# The channels between the upper banks have no rows, and the global router ran the north
# pins' nets down them on M3, the free vertical layer there with the highest resistance:
# in top runs 5b and 6 all but a few of the 199 nets had 145 to 150 um of M3, and
# scan_in[5]'s reached 456 ps of slew at SS against 320. M2 and M3 are closed in those
# channels from the banks' pin edge up, so that the nets go down on M5 or M7.
set upper {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cqm_bank" || [$inst getOrient] eq "R0"} continue
  lappend upper [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
}
set upper [lsort -integer -index 0 $upper]
set channels 0
for {set i 1} {$i < [llength $upper]} {incr i} {
  lassign [lindex $upper [expr {$i - 1}]] - x0 y0
  lassign [lindex $upper $i] x1
  foreach level {2 3} {
    odb::dbObstruction_create $block [$tech findRoutingLayer $level] $x0 $y0 $x1 [$die yMax]
  }
  incr channels
}
if {$channels != 4} {
  utl::error FLW 712 "expected four channels between the upper banks, found $channels"
}
utl::report "M2 and M3 closed in $channels channels between the upper banks"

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

# The message lanes of banks 0 to 2 run about 150 um down the egress channel to the notch's
# west edge. The global router put them on M3, side by side, and extracted they reached 391
# ps of slew at SS against 320 (three nets of bank 2 in the build of e8f97d2), where the
# estimate without coupling read under 270. M3 keeps a fifth of its tracks in the channel,
# for the cells there, so that the long runs go down on M5 and M7.
set spine_foot 0
set channel_x0 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cqm_bank" && [$inst getOrient] eq "R0"} {
    set spine_foot [expr {max($spine_foot, [[$inst getBBox] yMax])}]
    set channel_x0 [expr {max($channel_x0, [[$inst getBBox] xMax])}]
  }
}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set x [[$points get $i] getX]
  if {$x != [$die xMin] && $x != [$die xMax]} {
    set notch_x $x
  }
}
set egress [list [ord::dbu_to_microns $channel_x0] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns $notch_x] [ord::dbu_to_microns $spine_foot]]
set_global_routing_region_adjustment $egress -layer M3 -adjustment 0.8
utl::report "M3 kept to a fifth of its capacity in the egress channel, $egress um"
