# the inner corner of the L, in database units: the one vertex of DIE_AREA off its bounding box
proc notch_corner {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach {x y} $::env(DIE_AREA) {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      return [list $x $y]
    }
  }
  utl::error FLW 701 "DIE_AREA has no notch corner"
}
