set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# banks 0 to 2 in R0 below the spine, banks 3 to 7 in MX above it, all with their pin
# edge on the spine and standing on the core's edges, which reach the die's
set upper_channel $::env(UPPER_CHANNEL)
set lower_channel $::env(LOWER_CHANNEL)

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cqm_bank" && [regexp {^u_bank([0-9])$} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
if {[dict size $banks] != 8} {
  utl::error FLW 711 "expected u_bank0 to u_bank7 of cqm_bank, found [dict size $banks]"
}

set master [[dict get $banks 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# the upper row is centred, which puts bank 5 under the middle of the north edge
set x0 [expr {($die_width - 5 * $width - 4 * $upper_channel) / 2}]
for {set index 0} {$index < 8} {incr index} {
  if {$index < 3} {
    set x [expr {$x0 + $index * ($width + $lower_channel)}]
    set y $core_y0
    set orientation R0
  } else {
    set x [expr {$x0 + ($index - 3) * ($width + $upper_channel)}]
    set y [expr {$core_y1 - $height}]
    set orientation MX
  }
  place_macro -macro_name [[dict get $banks $index] getName] -location [list $x $y] -orientation $orientation
  [dict get $banks $index] setPlacementStatus FIRM
}
