set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(TOP_FLOW_DIR)/outline.tcl
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
lassign [lmap value [notch_corner] {expr {$value / double($dbu)}}] notch_x notch_y

# the spine lies between the bank rows, which stand on the core's edges
set bank [[ord::get_db] findMaster cqm_bank]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set core [$block getCoreArea]
set spine_y0 [expr {[$core yMin] / double($dbu) + $bank_height}]
set spine_y1 [expr {[$core yMax] / double($dbu) - $bank_height}]

proc track_of {layer_name coordinate direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$direction eq "x"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set pitch [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set pitch [lindex [$grid getGridPatternY 0] 2]
  }
  set units [expr {round($coordinate * $dbu)}]
  set snapped [expr {$origin + round(double($units - $origin) / $pitch) * $pitch}]
  return [expr {$snapped / double($dbu)}]
}

# one pin on a straight edge; side is the direction into the die
proc put_pin {name layer x y side} {
  set length 0.5
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
  switch $side {
    east  { set x [expr {$x + $length / 2}]; set size [list $length $width] }
    west  { set x [expr {$x - $length / 2}]; set size [list $length $width] }
    north { set y [expr {$y + $length / 2}]; set size [list $width $length] }
    south { set y [expr {$y - $length / 2}]; set size [list $width $length] }
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

proc bus_bits {name from to} {
  set bits {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# west edge: credit lanes beside the ingress, lane 0 at the north end of the spine
set pins {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend pins "crd_valid\[$lane\]"
  lappend pins {*}[bus_bits crd_data [expr {16 * $lane}] [expr {16 * $lane + 15}]]
  lappend pins "crd_ready\[$lane\]"
}
set pitch 0.192
set y [expr {($spine_y0 + $spine_y1) / 2 + $pitch * ([llength $pins] - 1) / 2}]
foreach pin $pins {
  put_pin $pin M4 $die_x0 [track_of M4 $y y] east
  set y [expr {$y - $pitch}]
}

# north edge: clk above the middle of bank 5, the other pins above the channels between
# the upper banks, where their port buffers can stand; BUFx2, the outside driver, cannot
# drive a wire across a bank within the slew limit. The register port takes the two
# channels west of clk and scan the two east of it.
set middle [expr {($die_x0 + $die_x1) / 2}]
put_pin clk M7 [track_of M7 $middle x] $die_y1 south

set bank_width [expr {[$bank getWidth] / double($dbu)}]
set channel $::env(UPPER_CHANNEL)
set row_x0 [expr {($die_x1 - $die_x0 - 5 * $bank_width - 4 * $channel) / 2}]
set channel_middles {}
for {set i 0} {$i < 4} {incr i} {
  lappend channel_middles [expr {$row_x0 + ($i + 1) * $bank_width + $i * $channel + $channel / 2}]
}

proc put_channel_pins {pins middle y} {
  set pitch 0.192
  set x [expr {$middle - $pitch * ([llength $pins] - 1) / 2}]
  foreach pin $pins {
    put_pin $pin M7 [track_of M7 $x x] $y south
    set x [expr {$x + $pitch}]
  }
}

set pins [list reg_rst_n reg_clk reg_req reg_wr reg_ack]
lappend pins {*}[bus_bits reg_addr 0 15] {*}[bus_bits reg_wdata 0 31] {*}[bus_bits reg_rdata 0 31] rst_n
set half [expr {[llength $pins] / 2}]
put_channel_pins [lrange $pins 0 [expr {$half - 1}]] [lindex $channel_middles 0] $die_y1
put_channel_pins [lrange $pins $half end] [lindex $channel_middles 1] $die_y1

set pins [list scan_en]
for {set chain 0} {$chain < 37} {incr chain} {
  lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
put_channel_pins [lrange $pins 0 36] [lindex $channel_middles 2] $die_y1
put_channel_pins [lrange $pins 37 end] [lindex $channel_middles 3] $die_y1

# Notch, north edge: messages of banks 3 to 7, west to east. These are on M7 like the north
# edge's pins, so that a single track condition puts every vertical pin on the chip's
# tracks in MY as in R0; with M5 here no placement in MY met both layers' conditions.
set pins {}
for {set b 3} {$b < 8} {incr b} {
  lappend pins "msg_valid\[$b\]" {*}[bus_bits msg_data [expr {32 * $b}] [expr {32 * $b + 31}]]
}
set pitch [expr {($die_x1 - $notch_x - 2.0) / [llength $pins]}]
set x [expr {$notch_x + 1.0 + $pitch / 2}]
foreach pin $pins {
  put_pin $pin M7 [track_of M7 $x x] $notch_y north
  set x [expr {$x + $pitch}]
}

# notch, west edge: messages of banks 0 to 2 at the foot of the egress channel, bank 0 at the north
set pins {}
for {set b 0} {$b < 3} {incr b} {
  lappend pins "msg_valid\[$b\]" {*}[bus_bits msg_data [expr {32 * $b}] [expr {32 * $b + 31}]]
}
set pitch [expr {($notch_y - $die_y0 - 2.0) / [llength $pins]}]
set y [expr {$notch_y - 1.0 - $pitch / 2}]
foreach pin $pins {
  put_pin $pin M4 $notch_x [track_of M4 $y y] west
  set y [expr {$y - $pitch}]
}

set unplaced 0
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
    utl::warn FLW 702 "port [$term getName] has no pin"
  }
}
if {$unplaced} {
  utl::error FLW 703 "$unplaced ports have no pin"
}
