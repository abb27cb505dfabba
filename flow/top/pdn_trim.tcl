# Run after pdngen (POST_PDN_TCL). Where an M9 strap crosses the side of a bank by less than
# a cut, pdngen still places a column of V8 cuts in the sliver between the bank grid's M8
# and the strap's edge: at bank 7's west side the strap reaches 0.024 um over the bank, and
# the cuts (0.040 um wide) stuck out of the strap (drc V8.AUX.1 in the build of be0e589).
# Such vias are removed here. Each M8 strap that loses one must keep another V8 via to M9,
# or the step stops.
set block [ord::get_db_block]
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m8 {}
  set m9 {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M8" && [[$via getTopLayer] getName] eq "M9"} {
          lappend vias $box
        }
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        lappend m8 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[[$box getTechLayer] getName] eq "M9"} {
        lappend m9 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set kept {}
  set cut {}
  foreach box $vias {
    set inside 0
    foreach strap $m9 {
      lassign $strap x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        set inside 1
        break
      }
    }
    if {$inside} {
      lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend cut $box
    }
  }
  foreach box $cut {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # the M8 strap under the via must keep a via to M9 elsewhere
    set fed 0
    foreach strap $m8 {
      lassign $strap x0 y0 x1 y1
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
      foreach other $kept {
        lassign $other a b c d
        if {$a >= $x0 && $c <= $x1 && $b >= $y0 && $d <= $y1} {
          set fed 1
          break
        }
      }
    }
    if {!$fed} {
      utl::error FLW 725 "$net_name V8 via at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) lies partly off M9, and its M8 strap has no other via to M9"
    }
    utl::report [format "pdn: %s V8 via at (%.3f, %.3f) removed, %.3f um wide, off the M9 strap" $net_name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]]
    odb::dbSBox_destroy $box
    incr removed
  }
}
utl::report "pdn: $removed V8 vias removed that lay partly off M9"
