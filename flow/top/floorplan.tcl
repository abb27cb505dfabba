source $::env(COMMON_FLOW_DIR)/scan_replace.tcl

# the swap makes new flip-flop instances, which drops them from every exception
# read before it, so the constraints are read again from the start
sta::clear_sta
read_sdc $::env(CONSTRAINTS_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

source $::env(TOP_FLOW_DIR)/outline.tcl
set die [$block getDieArea]
lassign [notch_corner] notch_x notch_y

# notch: the polygon floorplan puts a placement blockage and an obstruction on every
# layer over it, and any that is missing is added here, since the router's grid covers
# the bounding box
set notch_box [list $notch_x [$die yMin] [$die xMax] $notch_y]
proc covers_notch {box notch} {
  lassign $notch x0 y0 x1 y1
  expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}
set blocked 0
foreach blockage [$block getBlockages] {
  if {[covers_notch [$blockage getBBox] $notch_box]} {
    set blocked 1
  }
}
if {!$blocked} {
  odb::dbBlockage_create $block {*}$notch_box
}
for {set level 1} {$level <= 9} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [covers_notch $box $notch_box]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}
utl::report "Notch blocked for placement and on M1 to M9: ([expr {$notch_x / double($dbu)}], [expr {[$die yMin] / double($dbu)}]) to ([expr {[$die xMax] / double($dbu)}], [expr {$notch_y / double($dbu)}])"
