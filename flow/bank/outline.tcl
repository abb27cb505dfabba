read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set target $::env(TARGET_UTILIZATION)
set row_height 0.27

set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $area}]
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cells [expr {$cells + $area}]
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
utl::report [format "routed: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2, %.2f%%" \
  $cells $taps $macros $core_area [expr {100.0 * ($cells + $taps + $macros) / $core_area}]]

# Taps grow with the rows, so they count as a share of the core. The width stays, since
# it is the pin edge, and the core grows or shrinks by whole rows.
set tap_share [expr {$taps / $core_area}]
set needed [expr {($cells + $macros) / ($target - $tap_share)}]
set rows [expr {int(ceil($needed / $core_width / $row_height - 1e-9))}]
set new_core_height [expr {$rows * $row_height}]
set new_die_height [expr {$die_height - $core_height + $new_core_height}]
set new_core_area [expr {$core_width * $new_core_height}]
set expected [expr {($cells + $macros + $tap_share * $new_core_area) / $new_core_area}]
utl::report [format "at %.0f%%: core %.3f x %.3f um (%d rows), die %.3f x %.3f um, die area %.1f um2, expected %.2f%%" \
  [expr {100 * $target}] $core_width $new_core_height $rows $die_width $new_die_height \
  [expr {$die_width * $new_die_height}] [expr {100 * $expected}]]
