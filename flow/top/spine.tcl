set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the top's own logic is kept to the spine between the bank rows and to the egress
# channel between bank 2 and the notch
set lower_edge 0
set upper_edge [[$block getDieArea] yMax]
set egress_x0 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cqm_bank"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set lower_edge [expr {max($lower_edge, [$box yMax])}]
    set egress_x0 [expr {max($egress_x0, [$box xMax])}]
  } else {
    set upper_edge [expr {min($upper_edge, [$box yMin])}]
  }
}

# Rows below the spine stay only in the egress channel. Rows above it go: a net between
# two channels of the upper row has no horizontal layer over the bank between them, and
# the global router finds no way round within the net's bounding box.
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$middle > $upper_edge} {
    odb::dbRow_destroy $row
    continue
  }
  if {$middle > $lower_edge} {
    incr kept
    continue
  }
  # the lowest row goes too: its outer rail lies on the die edge, where the grid gets no
  # via (PDN-0195)
  if {$middle < $lower_edge && [$box xMax] > $egress_x0 && [$box yMin] > [[$block getDieArea] yMin]} {
    set site [$row getSite]
    set step [$row getSpacing]
    set skip [expr {int(ceil(double($egress_x0 - [$box xMin]) / $step))}]
    lassign [$row getOrigin] x y
    odb::dbRow_create $block "[$row getName]_egress" $site [expr {$x + $skip * $step}] $y \
      [$row getOrient] HORIZONTAL [expr {[$row getSiteCount] - $skip}] $step
    incr kept
  }
  odb::dbRow_destroy $row
}
utl::report "Spine from y = [expr {$lower_edge / double($dbu)}] to [expr {$upper_edge / double($dbu)}] um, egress channel from x = [expr {$egress_x0 / double($dbu)}] um, $kept rows"
