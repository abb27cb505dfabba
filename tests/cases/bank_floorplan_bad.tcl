# a deliberately spoiled bank floorplan, each edit breaking one rule of the floorplan check
set block [ord::get_db_block]
set core [$block getCoreArea]

# a flow-table SRAM turned so that its pins face the west core edge (macros)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [[$inst getBBox] xMin] == [$core xMin]} {
    set corner [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$corner
    $inst setPlacementStatus LOCKED
  }
}

# clk moved to the east end of the north edge (pins)
set die [$block getDieArea]
place_pin -pin_name clk -layer M5 -force_to_die_boundary -pin_size {0.024 0.384} \
  -location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.5}] [ord::dbu_to_microns [$die yMax]]]

# one plain flip-flop left beside the scan flip-flops (scan)
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] spare_plain_flop]
$flop setLocation [$core xMin] [expr {[$core yMax] - 2700}]
$flop setPlacementStatus PLACED

# a buffer in the keep-out beside a port-table SRAM (keepouts)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
    set sram [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$sram xMax] + 108}] [expr {[$sram yMin] + 2700}]
    break
  }
}

# a row of ten sites in the same keep-out (keepouts)
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block spoiled_row $site [expr {[$sram xMax] + 108}] [expr {[$sram yMin] + 5400}] \
  R0 HORIZONTAL 10 [$site getWidth]
