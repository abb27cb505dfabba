# usage: openroad -no_init -exit scripts/pin_order.tcl (PIN_ORDER_DB and PIN_ORDER_CSV override the paths,
# and PIN_ORDER_EDGES, e.g. "notch_north notch_west", limits the file to those edges)
set database build/cqm_top/placed.odb
set output build/cqm_top/pin_order.csv
if {[info exists ::env(PIN_ORDER_DB)]} {
  set database $::env(PIN_ORDER_DB)
}
if {[info exists ::env(PIN_ORDER_CSV)]} {
  set output $::env(PIN_ORDER_CSV)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# die outline, as its straight edges
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [$point getX] [$point getY]]
}
set die [$block getDieArea]
set edges {}
for {set i 0} {$i < [llength $corners] - 1} {incr i} {
  lassign [lindex $corners $i] x0 y0
  lassign [lindex $corners [expr {$i + 1}]] x1 y1
  if {$x0 == $x1 && $y0 == $y1} continue
  if {$x0 == $x1} {
    set name [expr {$x0 == [$die xMin] ? "west" : ($x0 == [$die xMax] ? "east" : "notch_west")}]
    lappend edges [list $name x $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
  } else {
    set name [expr {$y0 == [$die yMin] ? "south" : ($y0 == [$die yMax] ? "north" : "notch_north")}]
    lappend edges [list $name y $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
  }
}

# each signal pin goes to the edge that its shape touches; supply pins lie on the M9 straps
set found {}
set stray 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    set layer [[lindex [[lindex [$pin getBoxes] 0] getTechLayer] 0] getName]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge ""
    foreach candidate $edges {
      lassign $candidate name axis at from to
      if {$axis eq "x" && ([$box xMin] == $at || [$box xMax] == $at) && $cy >= $from && $cy <= $to} {
        set edge $name
        set along $cy
      }
      if {$axis eq "y" && ([$box yMin] == $at || [$box yMax] == $at) && $cx >= $from && $cx <= $to} {
        set edge $name
        set along $cx
      }
    }
    if {$edge eq ""} {
      puts "pin [$term getName] at ([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}]) is on no edge of the die"
      incr stray
      continue
    }
    dict lappend found $edge [list $along [$term getName] $layer $cx $cy]
  }
}
if {$stray} {
  error "$stray pins are on no edge of the die"
}

# upright edges are read from north to south, the others from west to east
set written [lsort [dict keys $found]]
if {[info exists ::env(PIN_ORDER_EDGES)] && $::env(PIN_ORDER_EDGES) ne ""} {
  set written $::env(PIN_ORDER_EDGES)
}
foreach edge $written {
  if {![dict exists $found $edge]} {
    error "no pins on edge $edge"
  }
}
set stream [open $output w]
puts $stream "edge,position,port,layer,x_um,y_um"
foreach edge $written {
  set order [expr {$edge in {west notch_west east} ? "-decreasing" : "-increasing"}]
  set position 0
  foreach item [lsort -real $order -index 0 [dict get $found $edge]] {
    lassign $item along name layer cx cy
    incr position
    puts $stream [format "%s,%d,%s,%s,%.3f,%.3f" $edge $position $name $layer \
      [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  }
  puts "$edge: $position pins"
}
close $stream
puts "pin order written to $output"
