set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set middle [expr {($die_left + $die_right) / 2.0}]
set edge_margin 1.0

proc bus_bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# pins stand on M5 tracks (offset 0.012, pitch 0.048 um)
proc place_north_pin {name x y} {
  set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M5 -location [list $track $y] \
    -pin_size {0.024 0.384} -force_to_die_boundary
}

# spreads the names evenly between from and to, with a 1 um gap for an empty name
proc place_north_row {block names from to y} {
  set gap 1.0
  set gaps [llength [lsearch -all -exact $names {}]]
  set pins [expr {[llength $names] - $gaps}]
  set step [expr {floor(($to - $from - $gaps * $gap) / $pins / 0.048) * 0.048}]
  if {$step < 0.096} {
    error "$pins pins do not fit between $from and $to um"
  }
  set x $from
  foreach name $names {
    if {$name eq {}} {
      set x [expr {$x + $gap}]
      continue
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "port $name not found"
    }
    place_north_pin $name $x $y
    set x [expr {$x + $step}]
  }
}

# west of clk, toward the ingress: credit slots and tokens, reset
set credits [bus_bits crd_token 0 2]
for {set slot 0} {$slot < 4} {incr slot} {
  lappend credits "crd_valid\[$slot\]"
  lappend credits {*}[bus_bits crd_count [expr {2 * $slot}] [expr {2 * $slot + 1}]]
  lappend credits {*}[bus_bits crd_flow [expr {11 * $slot}] [expr {11 * $slot + 10}]]
}
set west [concat $credits {{}} rst_n]

# east of clk, toward the egress: message, register commands and replies, scan
set message [concat msg_valid [bus_bits msg_data 0 31]]
set commands [concat cfg_valid [bus_bits cfg_op 0 2] [bus_bits cfg_addr 0 10] \
  [bus_bits cfg_wdata 0 26] [bus_bits cfg_flip 0 13]]
set replies [concat cfg_done [bus_bits cfg_rdata 0 31]]
set scan [concat scan_en [bus_bits scan_in 0 3] [bus_bits scan_out 0 3]]
set east [concat $message {{}} $commands {{}} $replies {{}} $scan]

place_north_pin clk $middle $die_top
place_north_row $block $west [expr {$die_left + $edge_margin}] [expr {$middle - $edge_margin}] $die_top
place_north_row $block $east [expr {$middle + $edge_margin}] [expr {$die_right - $edge_margin}] $die_top

# every signal port must have its place
set listed [concat clk $west $east]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place on the north edge"
  }
}
