# The global router takes the clk pin's net along the north edge and down a channel between
# banks (4.5 kohm, mostly on M5, in top run 4), not straight down over bank 5 on M7 as the
# floorplan intends. Its guides are replaced by one M7 column from the pin to the row of
# the first buffer in the spine, and that row from M2 to M7.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet clk]
set loads [$net getITerms]
if {[llength $loads] != 1} {
  error "clk pin's net has [llength $loads] loads, not one buffer"
}
set sink [[lindex $loads 0] getBBox]
set pin [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]

# gcell of a point along one axis
proc gcell_span {lines value} {
  set low [lindex $lines 0]
  foreach line $lines {
    if {$line > $value} {
      return [list $low $line]
    }
    set low $line
  }
  error "no gcell holds $value"
}
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
lappend columns [[$block getDieArea] xMax]
lappend rows [[$block getDieArea] yMax]

set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set sink_x [expr {([$sink xMin] + [$sink xMax]) / 2}]
set sink_y [expr {([$sink yMin] + [$sink yMax]) / 2}]
lassign [gcell_span $columns $pin_x] column_x0 column_x1
lassign [gcell_span $columns $sink_x] sink_x0 sink_x1
lassign [gcell_span $rows $sink_y] row_y0 row_y1

$net clearGuides
set m7 [$tech findLayer M7]
odb::dbGuide_create $net $m7 $m7 [odb::new_Rect $column_x0 $row_y0 $column_x1 [[$block getDieArea] yMax]] 0
set row_x0 [expr {min($column_x0, $sink_x0)}]
set row_x1 [expr {max($column_x1, $sink_x1)}]
for {set level 1} {$level <= 7} {incr level} {
  set layer [$tech findRoutingLayer $level]
  odb::dbGuide_create $net $layer $layer [odb::new_Rect $row_x0 $row_y0 $row_x1 $row_y1] 0
}
utl::report "clk pin's net guided on M7 from x [ord::dbu_to_microns $column_x0] to [ord::dbu_to_microns $column_x1] um down to y [ord::dbu_to_microns $row_y0] um"
