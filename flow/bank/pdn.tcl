# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The router reaches the SRAM pins from M5 and M6 beside the pin edge, and pins under an M6
# strap were left with shorts. Blockages over the pin edges keep the straps 1 um clear of
# them, and are removed once the grid is built.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set clearance [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set ::pin_edge_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  lappend ::pin_edge_blockages [odb::dbObstruction_create $block $m6 \
    [expr {$edge - $clearance}] [$box yMin] [expr {$edge + $clearance}] [$box yMax]]
}

# core grid, pinned on M6 for the top
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The offset keeps every M5 strap at least 1.2 um from the SRAM pin edges. A strap over
# a pin edge leaves the router no way up from the pins.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins on M4 join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_256x34} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
