set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set site_width 0.054
set row_height 0.27

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] != 4} {
    error "expected four $master_name, found [llength $found]"
  }
  return $found
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set flow_macros [macros_of $block fakeram_256x64]
set port_macros [macros_of $block fakeram7_256x34]
set flow_width [lindex [master_size fakeram_256x64] 0]
lassign [master_size fakeram7_256x34] port_width port_height

# The pins of both macros lie on their west edge. Macros stand in pairs across two
# channels, MY west of a channel and R0 east of it, so every pin edge faces a channel.
# The flow row sits on the port row, its read data beside the port addresses.
set channel [expr {($core_right - $core_left - 4 * $flow_width) / 2.0}]
set flow_x0 $core_left
set flow_x1 [expr {$core_left + round(($flow_width + $channel) / $site_width) * $site_width}]
set flow_x2 [expr {$flow_x1 + $flow_width}]
set flow_x3 [expr {$core_right - $flow_width}]
set port_y $core_bottom
set flow_y [expr {$core_bottom + ceil($port_height / $row_height) * $row_height}]

# port row: each macro under the flow macro of the same channel side, pin edges aligned
set port_x0 [expr {$flow_x0 + $flow_width - $port_width}]
set port_x1 $flow_x1
set port_x2 [expr {$flow_x2 + $flow_width - $port_width}]
set port_x3 $flow_x3

set places [list \
  [lindex $flow_macros 0] $flow_x0 $flow_y MY \
  [lindex $flow_macros 1] $flow_x1 $flow_y R0 \
  [lindex $flow_macros 2] $flow_x2 $flow_y MY \
  [lindex $flow_macros 3] $flow_x3 $flow_y R0 \
  [lindex $port_macros 0] $port_x0 $port_y MY \
  [lindex $port_macros 1] $port_x1 $port_y R0 \
  [lindex $port_macros 2] $port_x2 $port_y MY \
  [lindex $port_macros 3] $port_x3 $port_y R0]

foreach {name x y orientation} $places {
  # on the 1 nm manufacturing grid
  set x [expr {round($x * 1000) / 1000.0}]
  set y [expr {round($y * 1000) / 1000.0}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus LOCKED
  utl::report "Macro $name at $x $y $orientation"
}
