# a deliberately spoiled top floorplan, each edit breaking one rule of the floorplan check
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc move_bank {inst dx dy orientation status} {
  set corner [list [expr {[[$inst getBBox] xMin] + $dx}] [expr {[[$inst getBBox] yMin] + $dy}]]
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation {*}$corner
  $inst setPlacementStatus $status
}

# bank 4 moved 5 um east, which widens its channel to bank 3 to about 15 um (channels)
move_bank [$block findInst u_bank4] [expr {5 * $dbu}] 0 MX FIRM

# bank 6 turned to R0, its pins facing the north edge (macros)
move_bank [$block findInst u_bank6] 0 0 R0 FIRM

# bank 7 moved 40 um south into the notch and left unfixed (macros)
move_bank [$block findInst u_bank7] 0 [expr {-40 * $dbu}] MX PLACED

# crd_valid[0] moved to the north edge, west of the register port (pins)
set die [$block getDieArea]
set width [expr {[[$tech findLayer M7] getWidth] / double($dbu)}]
place_pin -pin_name {crd_valid[0]} -layer M7 -pin_size [list $width 0.5] \
  -location [list 60.0 [expr {[$die yMax] / double($dbu) - 0.25}]]

# clk 20 um east of the middle of the north edge (pins)
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
place_pin -pin_name clk -layer M7 -pin_size [list $width 0.5] \
  -location [list [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $dbu + 20.0}] [expr {[$die yMax] / double($dbu) - 0.25}]]

# an M7 supply strap across bank 5, and routing allowed up to M9 (layers)
set bank [[$block findInst u_bank5] getBBox]
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [$tech findLayer M7] [$bank xMin] [expr {[$bank yMin] + 10 * $dbu}] \
  [$bank xMax] [expr {[$bank yMin] + 10 * $dbu + 288}] STRIPE
dict set settings MAX_ROUTING_LAYER M9

# a register-port flip-flop clocked by clk, which puts clk on the reg_clk chain (chains)
set core_flop NULL
set port_flop NULL
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {$core_flop eq "NULL" && [string match u_ingress.* [$inst getName]]} {
    set core_flop $inst
  }
  if {$port_flop eq "NULL" && [string match u_reg_port.access_addr* [$inst getName]]} {
    set port_flop $inst
  }
}
set clock [$port_flop findITerm CLK]
$clock disconnect
$clock connect [[$core_flop findITerm CLK] getNet]

# bank 3's first chain fed from the next bank's scan input (chains)
set scan_input [[$block findInst u_bank3] findITerm {scan_in[0]}]
$scan_input disconnect
$scan_input connect [[$block findBTerm {scan_in[21]}] getNet]
