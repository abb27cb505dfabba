read_lef $::env(CHIP_TECH_LEF)
read_lef $::env(CHIP_ABSTRACT)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set out $::env(CHIP_OUT)
file mkdir $out

set failures 0
proc fail {check message} {
  incr ::failures
  puts "FAIL chip-trial: $check: $message"
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc dbu_of {value} {
  return [expr {round($value * $::dbu)}]
}

proc egcd {a b} {
  if {$b == 0} {
    return [list $a 1 0]
  }
  lassign [egcd $b [expr {$a % $b}]] g x y
  return [list $g $y [expr {$x - ($a / $b) * $y}]]
}

# x with x = a mod m and x = b mod n, as {residue modulus}, or {} where none exists
proc combine {first second} {
  if {![llength $first] || ![llength $second]} {
    return {}
  }
  lassign $first a m
  lassign $second b n
  lassign [egcd $m $n] g p q
  if {($b - $a) % $g} {
    return {}
  }
  set modulus [expr {$m / $g * $n}]
  set step [expr {(($b - $a) / $g * $p) % ($n / $g)}]
  return [list [expr {($a + $step * $m) % $modulus}] $modulus]
}

proc smallest_from {condition floor} {
  lassign $condition residue modulus
  return [expr {$floor + (($residue - $floor) % $modulus)}]
}

proc residue_text {condition} {
  lassign $condition residue modulus
  return "[um $residue] mod [um $modulus]"
}

# abstract
set master [$db findMaster cqm_top]
if {$master eq "NULL"} {
  puts "FAIL chip-trial: abstract: $::env(CHIP_ABSTRACT) holds no cqm_top"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
lassign [$master getOrigin] origin_x origin_y
if {$origin_x || $origin_y} {
  fail abstract "cqm_top has its origin at ([um $origin_x], [um $origin_y]), not at its lower-left corner"
}
if {![$master getSymmetryY]} {
  fail abstract "cqm_top states no SYMMETRY Y, so a placer refuses it in MY"
}

set signal_pins {}
set supply_shapes {}
set block_shapes {}
foreach mterm [$master getMTerms] {
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend block_shapes $rect
      if {$supply && $layer eq "M9"} {
        lappend supply_shapes [list [$mterm getName] {*}$rect]
      } elseif {!$supply} {
        lappend signal_pins [list [$mterm getName] $layer {*}$rect]
      }
    }
  }
}
foreach box [$master getObstructions] {
  lappend block_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $signal_pins] || ![llength $supply_shapes]} {
  fail abstract "cqm_top has [llength $signal_pins] signal pin shapes and [llength $supply_shapes] M9 supply shapes"
  exit 1
}

# The notch is the corner at the east end of the south edge that no obstruction or pin
# covers: its height is where shapes reaching the east edge begin, its west edge the end of
# the shapes below that.
set notch_y $height
foreach rect $block_shapes {
  lassign $rect x0 y0 x1 y1
  if {$x1 == $width} {
    set notch_y [expr {min($notch_y, $y0)}]
  }
}
if {$notch_y == $height} {
  fail abstract "no obstruction or pin of cqm_top reaches its east edge, so its outline is not known"
}
set notch_x 0
foreach rect $block_shapes {
  lassign $rect x0 y0 x1 y1
  if {$y0 < $notch_y} {
    set notch_x [expr {max($notch_x, $x1)}]
  }
}
if {$notch_x >= $width || $notch_y <= 0} {
  fail abstract "cqm_top leaves no notch open at its southeast corner (x [um $notch_x]..[um $width], y 0..[um $notch_y])"
}
puts "chip-trial: abstract cqm_top [um $width] x [um $height] um, notch x [um $notch_x]..[um $width], y 0..[um $notch_y];\
  [llength $signal_pins] signal pin shapes, [llength $supply_shapes] M9 supply shapes"

# the kit's tracks, on a provisional die; their offsets count from the die's origin
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip cqm_chip_trial]
$block setDefUnits $dbu
$block setDieArea [odb::Rect provisional_die 0 0 [expr {3 * $width}] [expr {2 * $height}]]
source $::env(CHIP_TRACKS)

proc track_pattern {layer_name axis} {
  set layer [$::tech findLayer $layer_name]
  set track_grid [$::block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    return {}
  }
  set patterns {}
  for {set i 0} {$i < [$track_grid getNumGridPatterns$axis]} {incr i} {
    lappend patterns [$track_grid getGridPattern$axis $i]
  }
  return $patterns
}

proc pin_axis {layer_name} {
  return [expr {[[$::tech findLayer $layer_name] getDirection] eq "VERTICAL" ? "X" : "Y"}]
}

# placement conditions from the pins: every pin of a layer lies on that layer's block
# tracks, so each layer fixes the instance's offset modulo its pitch
set residues [dict create]
foreach pin $signal_pins {
  lassign $pin name layer x0 y0 x1 y1
  set axis [pin_axis $layer]
  set centre [expr {$axis eq "X" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
  dict lappend residues $layer $centre
}
set r0_x {}
set my_x {}
set both_y {}
dict for {layer centres} $residues {
  set axis [pin_axis $layer]
  set patterns [track_pattern $layer $axis]
  if {[llength $patterns] != 1} {
    fail placement "$layer has [llength $patterns] track patterns along [string tolower $axis] on the chip"
    continue
  }
  lassign [lindex $patterns 0] track_origin count pitch
  set tally [dict create]
  foreach centre $centres {
    dict incr tally [expr {$centre % $pitch}]
  }
  set residue [lindex [lsort -integer -decreasing -stride 2 -index 1 $tally] 0]
  if {[dict size $tally] > 1} {
    fail placement "$layer pins of cqm_top lie at [dict size $tally] offsets modulo its pitch [um $pitch], so they are not all on one track grid"
  }
  puts "chip-trial: chip $layer tracks at [string tolower $axis] = [um $track_origin] + [um $pitch]n;\
    [llength $centres] pins of cqm_top at [residue_text [list $residue $pitch]] in its own frame"
  if {$axis eq "X"} {
    lappend r0_x [list $layer [llength $centres] [list [expr {($track_origin - $residue) % $pitch}] $pitch]]
    lappend my_x [list $layer [llength $centres] [list [expr {($track_origin - $width + $residue) % $pitch}] $pitch]]
  } else {
    lappend both_y [list $layer [llength $centres] [list [expr {($track_origin - $residue) % $pitch}] $pitch]]
  }
}

# Conditions that have no common solution are dropped one at a time, fewest pins first, so
# that the placement is still made and the pin check names the pins that are off.
proc solve {what conditions} {
  set conditions [lsort -integer -decreasing -index 1 $conditions]
  while {[llength $conditions]} {
    set result {0 1}
    foreach condition $conditions {
      set result [combine $result [lindex $condition 2]]
    }
    if {[llength $result]} {
      return $result
    }
    set dropped [lindex $conditions end]
    fail placement "no $what meets the track conditions of [join [lmap condition $conditions {lindex $condition 0}] { and }] at once;\
      [lindex $dropped 0] ([residue_text [lindex $dropped 2]]) is left out"
    set conditions [lrange $conditions 0 end-1]
  }
  return {0 1}
}

foreach {label conditions} [list "x0 (R0)" $r0_x "x of the MY instance" $my_x y0 $both_y] {
  foreach condition $conditions {
    puts "chip-trial: $label: [lindex $condition 0] pins on the chip's tracks need [residue_text [lindex $condition 2]]"
  }
}
set x0_condition [solve x0 $r0_x]
set my_condition [solve "x of the MY instance" $my_x]
set y0_condition [solve y0 $both_y]

# the hand-off's bump sites, grouped into bumps: points of one column 2 um apart
set pad [dbu_of 16.0]
set step [dbu_of 2.0]
set least_points 4
set strap_margin [dbu_of 0.1]
set column_pitch [dbu_of $::env(CHIP_BUMP_COLUMN_PITCH_UM)]
set row_pitch [dbu_of $::env(CHIP_BUMP_ROW_PITCH_UM)]

set points [dict create]
set net ""
set stream [open $::env(CHIP_BUMPS)]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || $line eq {[power]}} {
    continue
  }
  if {[regexp {^sources\.(\w+)\s*=\s*\[$} $line -> net]} {
    continue
  }
  if {$line eq "\]"} {
    set net ""
    continue
  }
  if {$net ne "" && [regexp {^\["M9",\s*([-0-9.]+),\s*([-0-9.]+)\],?$} $line -> x y]} {
    dict lappend points $net [list [dbu_of $x] [dbu_of $y]]
    continue
  }
  fail bumps "$::env(CHIP_BUMPS) line $number is not understood: $line"
}
close $stream

proc group_sites {points} {
  set sites {}
  dict for {net list} $points {
    set columns [dict create]
    foreach point $list {
      dict lappend columns [lindex $point 0] [lindex $point 1]
    }
    dict for {x ys} $columns {
      set run {}
      foreach y [lsort -integer -unique $ys] {
        if {[llength $run] && $y - [lindex $run end] != $::step} {
          lappend sites [list $net $x $run]
          set run {}
        }
        lappend run $y
      }
      lappend sites [list $net $x $run]
    }
  }
  return [lsort $sites]
}
set block_sites [group_sites $points]
foreach net {VDD VSS} {
  if {![dict exists $points $net]} {
    fail bumps "$::env(CHIP_BUMPS) has no sources of $net"
    exit 1
  }
}
if {!$failures} {
  puts "chip-trial: [llength $block_sites] bump sites in $::env(CHIP_BUMPS)\
    ([join [lmap net {VDD VSS} {string cat "[llength [lsearch -all -index 0 $block_sites $net]] $net"}] {, }])"
}

# Each rail's sites stand on one column residue. In MY a site at x lands at
# x_my + width - x, so both rails meet the chip's columns only where twice the VDD residue
# and twice the VSS residue agree modulo the column pitch.
set column_residue [dict create]
set row_origin [dict create]
set column_origin [dict create]
foreach net {VDD VSS} {
  set sites [lsearch -all -inline -index 0 $block_sites $net]
  set found [lsort -unique -integer [lmap site $sites {expr {[lindex $site 1] % $column_pitch}}]]
  if {[llength $found] != 1} {
    fail bumps "$net sites stand at [llength $found] column offsets modulo [um $column_pitch] um"
  }
  dict set column_residue $net [lindex $found 0]
  dict set column_origin $net [tcl::mathfunc::min {*}[lmap site $sites {lindex $site 1}]]
  set centres {}
  foreach site $sites {
    set ys [lindex $site 2]
    if {[llength $ys] == $pad / $step} {
      lappend centres [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    }
  }
  if {![llength $centres]} {
    fail bumps "no $net site in $::env(CHIP_BUMPS) joins its strap at all [expr {$pad / $step}] points"
    exit 1
  }
  set rows [lsort -unique -integer [lmap centre $centres {expr {$centre % $row_pitch}}]]
  if {[llength $rows] != 1} {
    fail bumps "$net sites stand at [llength $rows] row offsets modulo [um $row_pitch] um"
  }
  dict set row_origin $net [tcl::mathfunc::min {*}$centres]
  puts "chip-trial: $net sites at x = [residue_text [list [lindex $found 0] $column_pitch]], rows from y = [um [dict get $row_origin $net]] every [um $row_pitch] um"
}
set bump_conditions {}
foreach net {VDD VSS} {
  lappend bump_conditions [list [expr {(2 * [dict get $column_residue $net] - $width) % $column_pitch}] $column_pitch]
}
if {[lindex $bump_conditions 0] ne [lindex $bump_conditions 1]} {
  fail bumps "in MY the VDD sites need x_my - x0 = [residue_text [lindex $bump_conditions 0]]\
    and the VSS sites [residue_text [lindex $bump_conditions 1]], so one array cannot serve both cores"
}
set bump_condition [lindex $bump_conditions 0]
puts "chip-trial: bumps: in MY a site at x lands at x_my + [um $width] - x, so x_my - x0 = [residue_text $bump_condition]"

# placement: the die keeps the block's 2.16 um keep-out of its pin edges on every side
set keep_out [dbu_of 2.16]
set x0 [smallest_from $x0_condition $keep_out]
set y0 [smallest_from $y0_condition $keep_out]
puts "chip-trial: x0 = [um $x0] and y0 = [um $y0], the smallest at [residue_text $x0_condition] and [residue_text $y0_condition] from the [um $keep_out] um keep-out"
set spacing_condition [combine [list [expr {([lindex $my_condition 0] - $x0) % [lindex $my_condition 1]}] [lindex $my_condition 1]] $bump_condition]
if {![llength $spacing_condition]} {
  fail placement "no x of the MY instance meets both its track condition [residue_text $my_condition] and the bumps'\
    [residue_text $bump_condition]; the bump condition is kept"
  set spacing_condition $bump_condition
}
set spacing [smallest_from $spacing_condition $width]
set x_my [expr {$x0 + $spacing}]
puts "chip-trial: x_my - x0 = [um $spacing] um: [residue_text [list [expr {([lindex $my_condition 0] - $x0) % [lindex $my_condition 1]}] [lindex $my_condition 1]]]\
  for the tracks and [residue_text $bump_condition] for the bumps give [residue_text $spacing_condition],\
  the smallest at or above the width [um $width]"
set shift [dbu_of $::env(CHIP_MY_SHIFT_UM)]
if {$shift} {
  set x_my [expr {$x_my + $shift}]
  puts "chip-trial: the MY instance is moved by [um $shift] um (CHIP_MY_SHIFT_UM)"
}
puts "chip-trial: placement: core_r0 R0 at ([um $x0], [um $y0]), core_my MY at ([um $x_my], [um $y0]),\
  [um [expr {$x_my - $x0 - $width}]] um apart; transmit space x [um [expr {$x0 + $notch_x}]]..[um [expr {$x_my + $width - $notch_x}]]"

# chip: die, the kit's tracks again on it, both cores and the transmit block's space
set die_x1 [expr {$x_my + $width + $keep_out}]
set die_y1 [expr {$y0 + $height + $keep_out}]
foreach track_grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $track_grid
}
$block setDieArea [odb::Rect chip_die 0 0 $die_x1 $die_y1]
source $::env(CHIP_TRACKS)

set instances {}
foreach {name orient x} [list core_r0 R0 $x0 core_my MY $x_my] {
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y0
  $inst setPlacementStatus FIRM
  lappend instances $inst
}

set space [list [expr {$x0 + $notch_x}] $y0 [expr {$x_my + $width - $notch_x}] [expr {$y0 + $notch_y}]]
odb::dbBlockage_create $block {*}$space
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$space
  }
}
puts "chip-trial: die 0 0 [um $die_x1] [um $die_y1]; blockage [join [lmap value $space {um $value}]] on placement and every routing layer"

# block frame of a chip x, and the L of an instance as two rectangles in chip coordinates
proc block_x {inst x} {
  set box [$inst getBBox]
  return [expr {[$inst getOrient] eq "MY" ? [$box xMax] - $x : $x - [$box xMin]}]
}

proc outline {inst} {
  set box [$inst getBBox]
  set low_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] - $::notch_x : [$box xMin]}]
  set low_x1 [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin] + $::notch_x}]
  set low_y1 [expr {[$box yMin] + $::notch_y}]
  return [list [list $low_x [$box yMin] $low_x1 $low_y1] [list [$box xMin] $low_y1 [$box xMax] [$box yMax]]]
}

proc inside {rects x y} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc difference {sites others} {
  set result {}
  foreach site $sites {
    if {$site ni $others} {
      lappend result $site
    }
  }
  return $result
}

proc example {sites} {
  if {![llength $sites]} {
    return ""
  }
  lassign [lindex $sites 0] net x ys
  return " (such as $net at x = [um $x], y [um [lindex $ys 0]] to [um [lindex $ys end]])"
}

proc overlap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

# pins: each signal pin's centre on a chip track of its layer
set picture [open $out/floorplan.txt w]
puts $picture "die 0 0 $die_x1 $die_y1"
puts $picture "blockage $space"
foreach inst $instances {
  set name [$inst getName]
  puts $picture "instance $name [$inst getOrient] [join [outline $inst]]"
  set on 0
  set off {}
  set layers [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] eq "M9"} {
          puts $picture "strap [[$iterm getMTerm] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
        }
      }
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      set layer_name [$layer getName]
      set axis [pin_axis $layer_name]
      set twice [expr {$axis eq "X" ? [$rect xMin] + [$rect xMax] : [$rect yMin] + [$rect yMax]}]
      puts $picture "pin $layer_name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
      if {$twice % 2} {
        set where "[string tolower $axis] = [format %.4f [expr {$twice / 2.0 / $dbu}]]"
      } else {
        set where "[string tolower $axis] = [um [expr {$twice / 2}]]"
      }
      if {$twice % (2 * $grid)} {
        lappend off "[[$iterm getMTerm] getName] ($layer_name, $where, off the [um $grid] um grid)"
        continue
      }
      set centre [expr {$twice / 2}]
      set hit 0
      set nearest ""
      foreach pattern [track_pattern $layer_name $axis] {
        lassign $pattern track_origin count pitch
        set index [expr {($centre - $track_origin) / $pitch}]
        set rest [expr {($centre - $track_origin) % $pitch}]
        if {!$rest && $index >= 0 && $index < $count} {
          set hit 1
        }
        set distance [expr {min($rest, $pitch - $rest)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$hit} {
        incr on
        dict incr layers $layer_name
      } else {
        lappend off "[[$iterm getMTerm] getName] ($layer_name, $where, [um $nearest] um from a track)"
      }
    }
  }
  if {[llength $off]} {
    fail pins "$name: [llength $off] of [expr {$on + [llength $off]}] signal pins lie off the chip's tracks, such as [join [lrange $off 0 2] {, }]"
  } else {
    puts "chip-trial: pins: $name: all $on signal pins on the chip's tracks\
      ([join [lmap {layer count} $layers {string cat "$layer $count"}] {, }]), on the [um $grid] um grid"
  }
}

# bumps: one array from the R0 instance's lowest and westmost sites, pads over a strap
# centre line of their own net, joined at points 2 um apart
set r0 [lindex $instances 0]
set array {}
foreach net {VDD VSS} {
  set x_start [expr {[dict get $column_origin $net] + [[$r0 getBBox] xMin]}]
  set y_start [expr {[dict get $row_origin $net] + [[$r0 getBBox] yMin]}]
  puts "chip-trial: bump array: $net columns from x = [um $x_start] every [um $column_pitch] um, rows from y = [um $y_start] every [um $row_pitch] um"
  for {set x $x_start} {$x <= $die_x1} {incr x $column_pitch} {
    for {set y $y_start} {$y <= $die_y1} {incr y $row_pitch} {
      lappend array [list $net $x $y]
    }
  }
}

foreach inst $instances {
  set name [$inst getName]
  set straps {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne "M9"} continue
      lappend straps [list [[$iterm getMTerm] getName] [expr {[$rect xMin] + [$rect xMax]}] [$rect yMin] [$rect yMax]]
    }
  }
  set outline [outline $inst]
  set sites {}
  set loose {}
  foreach bump $array {
    lassign $bump net x y
    if {![inside $outline $x $y]} continue
    set joined {}
    for {set at [expr {$y - $pad / 2 + $step / 2}]} {$at < $y + $pad / 2} {incr at $step} {
      foreach strap $straps {
        lassign $strap strap_net twice low high
        if {$strap_net eq $net && $twice == 2 * $x && $at >= $low + $strap_margin && $at <= $high - $strap_margin} {
          lappend joined $at
          break
        }
      }
    }
    if {[llength $joined] < $least_points} {
      lappend loose "$net at ([um $x], [um $y]) joins [llength $joined] points"
      puts $picture "bump $net $x $y loose"
      continue
    }
    puts $picture "bump $net $x $y $name"
    lappend sites [list $net [block_x $inst $x] [lmap at $joined {expr {$at - [[$inst getBBox] yMin]}}]]
  }
  if {[llength $loose]} {
    fail bumps "$name: [llength $loose] chip bumps over it lie on no M9 strap of their own net, such as [join [lrange $loose 0 2] {, }]"
  }
  set extra [difference $sites $block_sites]
  set missing [difference $block_sites $sites]
  if {[llength $extra] || [llength $missing]} {
    fail bumps "$name: its bump sites, mapped into the block, differ from $::env(CHIP_BUMPS):\
      [llength $extra] not in the file[example $extra], [llength $missing] of [llength $block_sites] missing[example $missing]"
  } elseif {![llength $loose]} {
    puts "chip-trial: bumps: $name: [llength $sites] chip bumps over it, each on an M9 strap of its own net;\
      mapped into the block they are exactly the [llength $block_sites] sites that its drop analysis used"
  }
}
foreach bump $array {
  lassign $bump net x y
  if {![inside [outline [lindex $instances 0]] $x $y] && ![inside [outline [lindex $instances 1]] $x $y]} {
    puts $picture "bump $net $x $y none"
  }
}
close $picture

# overlaps: both L shapes and the transmit space, and all of them inside the die
set pieces [list core_r0 [outline [lindex $instances 0]] core_my [outline [lindex $instances 1]] blockage [list $space]]
set clashes 0
foreach {first first_rects} $pieces {
  foreach {second second_rects} $pieces {
    if {$first >= $second} continue
    foreach a $first_rects {
      foreach b $second_rects {
        if {[overlap $a $b]} {
          fail overlap "$first and $second overlap in x [um [expr {max([lindex $a 0], [lindex $b 0])}]]..[um [expr {min([lindex $a 2], [lindex $b 2])}]],\
            y [um [expr {max([lindex $a 1], [lindex $b 1])}]]..[um [expr {min([lindex $a 3], [lindex $b 3])}]]"
          incr clashes
        }
      }
    }
  }
  foreach rect $first_rects {
    lassign $rect x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $die_x1 || $y1 > $die_y1} {
      fail overlap "$first reaches outside the die"
      incr clashes
    }
  }
}
if {!$clashes} {
  puts "chip-trial: overlap: the two L shapes and the transmit space do not overlap and lie inside the die"
}

write_db $out/chip.odb
write_def $out/chip.def

if {$failures} {
  puts "chip-trial: $failures failures"
  exit 1
}
puts "chip-trial: floorplan: every check passed"
