set targets {
  bank {
    outline_um {100.0 144.0}
    outline_tolerance 0.02
    max_utilization_pct 52.0
    routed_utilization_pct 52
    pin_edge north
    pin_layer M5
    clock_port clk
    clock_offset_um 1.0
    pin_groups {credit {crd_*} message {msg_*} cfg {cfg_*} scan {scan_*}}
    macro_rows {fakeram7_256x34 fakeram_256x64}
    macros_per_row 4
    pin_side_clear_um 2.0
    keepout_um {1.0 0.54}
    min_row_um 3.0
    top_routing_layer M6
    supply_pin_layer M6
    scan_enable scan_en
  }
  top {
    outline_um {545.0 325.0}
    outline_tolerance 0.02
    notch_um {218.0 146.0}
    clock_port clk
    clock_offset_um 1.0
    pin_sides {crd_* west reg_* north rst_n north clk north scan_* north}
    message_lanes {notch_west {0 1 2} notch_north {3 4 5 6 7}}
    message_bits 32
    edge_layers {west M4 north M7 notch_north M7 notch_west M4}
    bank_master cqm_bank
    bank_rows {south {orientation R0 banks {0 1 2}} north {orientation MX banks {3 4 5 6 7}}}
    bank_edge_um 0.27
    max_channel_um 12.0
    top_routing_layer M7
    macro_supply_layers {M8 M9}
    supply_pin_layer M9
    scan_enable scan_en
    bank_chains 4
  }
}

set failures {}

# the first ten breaks of each rule are printed
proc fail {rule message} {
  global failures
  lappend failures $rule
  set count [llength [lsearch -all -exact $failures $rule]]
  if {$count <= 10} {
    puts "FAIL $rule: $message"
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# The core polygon comes with a point at every row boundary, so repeated points and
# points in the middle of a straight side are dropped.
proc polygon_corners {polygon} {
  set points [$polygon getPoints]
  set all {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set here [list [$point getX] [$point getY]]
    if {$here ne [lindex $all end]} {
      lappend all $here
    }
  }
  if {[llength $all] > 1 && [lindex $all 0] eq [lindex $all end]} {
    set all [lrange $all 0 end-1]
  }
  set count [llength $all]
  set corners {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $all [expr {($i + $count - 1) % $count}]] x_before y_before
    lassign [lindex $all $i] x y
    lassign [lindex $all [expr {($i + 1) % $count}]] x_after y_after
    if {($x_before == $x && $x == $x_after) || ($y_before == $y && $y == $y_after)} continue
    lappend corners [list $x $y]
  }
  return $corners
}

proc polygon_area {corners} {
  set twice 0.0
  foreach a $corners b [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $a x0 y0
    lassign $b x1 y1
    set twice [expr {$twice + double($x0) * $y1 - double($x1) * $y0}]
  }
  return [expr {abs($twice) / 2}]
}

# the southeast part of the bounding box that an L-shaped die leaves out, or empty
proc notch_box {block} {
  lassign [box_of [$block getDieArea]] x0 y0 x1 y1
  set corners [polygon_corners [$block getDieAreaPolygon]]
  foreach corner $corners {
    lassign $corner x y
    if {$x != $x0 && $x != $x1 && $y != $y0 && $y != $y1 && [list $x $y0] in $corners && [list $x1 $y] in $corners} {
      return [list $x $y0 $x1 $y]
    }
  }
  return {}
}

# straight edges of the die, named as in the pin-order file
proc die_edges {block} {
  lassign [box_of [$block getDieArea]] x0 y0 x1 y1
  set corners [polygon_corners [$block getDieAreaPolygon]]
  set edges {}
  foreach a $corners b [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $a xa ya
    lassign $b xb yb
    if {$xa == $xb} {
      set name [expr {$xa == $x0 ? "west" : ($xa == $x1 ? "east" : "notch_west")}]
      lappend edges [list $name x $xa [expr {min($ya, $yb)}] [expr {max($ya, $yb)}]]
    } else {
      set name [expr {$ya == $y0 ? "south" : ($ya == $y1 ? "north" : "notch_north")}]
      lappend edges [list $name y $ya [expr {min($xa, $xb)}] [expr {max($xa, $xb)}]]
    }
  }
  return $edges
}

# literal export lines of a config.mk, without the values that make would expand
proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*([^$]*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $file
  return $settings
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "not a metal layer: $name"
  }
  return $number
}

proc check_outline {block target settings} {
  set die [$block getDieArea]
  lassign [dict get $target outline_um] width height
  set tolerance [dict get $target outline_tolerance]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  if {abs($die_width - $width) > $tolerance * $width || abs($die_height - $height) > $tolerance * $height} {
    fail outline "die is $die_width x $die_height um, target $width x $height"
  }

  if {[dict exists $target notch_um]} {
    lassign [dict get $target notch_um] notch_width notch_height
    set notch [notch_box $block]
    if {$notch eq {}} {
      fail outline "the die has no southeast notch"
    } else {
      lassign [lmap value $notch {microns $value}] x0 y0 x1 y1
      puts [format "notch from (%.3f, %.3f) to (%.3f, %.3f) um" $x0 $y0 $x1 $y1]
      if {abs($x1 - $x0 - $notch_width) > $tolerance * $notch_width || abs($y1 - $y0 - $notch_height) > $tolerance * $notch_height} {
        fail outline "notch is [expr {$x1 - $x0}] x [expr {$y1 - $y0}] um, target $notch_width x $notch_height"
      }
    }
  }

  # a rectangle is given by two corners, a polygon by all of its corners
  foreach {name polygon} [list DIE_AREA [$block getDieAreaPolygon] CORE_AREA [$block getCoreAreaPolygon]] {
    if {![dict exists $settings $name]} {
      fail settings "$name is not set"
      continue
    }
    set values [dict get $settings $name]
    if {[llength $values] == 4} {
      lassign $values x0 y0 x1 y1
      set values [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
    }
    set wanted [lsort [lmap {x y} $values {format "%.3f %.3f" $x $y}]]
    set found [lsort [lmap corner [polygon_corners $polygon] \
      {format "%.3f %.3f" [microns [lindex $corner 0]] [microns [lindex $corner 1]]}]]
    if {$wanted ne $found} {
      fail settings "$name has corners [join $wanted {, }] in the settings and [join $found {, }] in the database"
    }
  }
}

proc check_utilization {block target} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW BLOCK}} {
      set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set area [expr {[polygon_area [polygon_corners [$block getCoreAreaPolygon]]] / $dbu / $dbu}]
  set percent [expr {100.0 * $used / $area}]
  puts [format "utilization %.2f%% of %.0f um2" $percent $area]

  # the routed figure is a whole percent, as the specification states it; the tree, hold
  # buffers and repairs come after the placed limit, so the placed figure is a maximum
  if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "routed"} {
    set wanted [dict get $target routed_utilization_pct]
    if {abs($percent - $wanted) >= 0.5} {
      fail utilization [format "%.2f%% routed, not %d%%" $percent $wanted]
    }
    return
  }
  if {![dict exists $target max_utilization_pct]} {
    puts "no utilization limit is set for $::env(CHECK_LEVEL)"
  } elseif {$percent > [dict get $target max_utilization_pct]} {
    fail utilization [format "%.1f%% over the limit of %.1f%%" $percent [dict get $target max_utilization_pct]]
  }
}

proc check_pins {block target} {
  set die [$block getDieArea]
  set layer [dict get $target pin_layer]
  set places {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      fail pins "$name is not placed"
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} {
          fail pins "$name is on [[$box getTechLayer] getName], not $layer"
        }
        if {[$box yMax] != [$die yMax]} {
          fail pins "$name is not on the [dict get $target pin_edge] edge"
        }
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
      }
    }
  }

  set clock [dict get $target clock_port]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach place $places {
    lassign $place x name
    if {$name eq $clock && [microns [expr {abs($x - $middle)}]] > [dict get $target clock_offset_um]} {
      fail pins "$clock is [format %.2f [microns [expr {$x - $middle}]]] um from the middle of the edge"
    }
  }

  # no pin of another group between the first and the last pin of a group
  set ordered [lsort -integer -index 0 $places]
  dict for {group pattern} [dict get $target pin_groups] {
    set positions {}
    set index 0
    foreach place $ordered {
      if {[string match $pattern [lindex $place 1]]} {
        lappend positions $index
      }
      incr index
    }
    if {[llength $positions] == 0} {
      fail pins "group $group has no pin"
      continue
    }
    set first [lindex $positions 0]
    set last [lindex $positions end]
    foreach place [lrange $ordered $first $last] {
      set name [lindex $place 1]
      if {![string match $pattern $name]} {
        fail pins "$name stands among the $group pins"
      }
    }
  }
}

# edge that a port belongs on; message lanes go by bank
proc wanted_edge {name target} {
  if {[regexp {^msg_(valid|data)\[(\d+)\]$} $name -> kind bit]} {
    set lane [expr {$kind eq "valid" ? $bit : $bit / [dict get $target message_bits]}]
    dict for {edge lanes} [dict get $target message_lanes] {
      if {$lane in $lanes} {
        return $edge
      }
    }
    return {}
  }
  dict for {pattern edge} [dict get $target pin_sides] {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return {}
}

proc check_pin_sides {block target} {
  set edges [die_edges $block]
  set layers [dict get $target edge_layers]
  set counts {}
  set clock [dict get $target clock_port]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted [wanted_edge $name $target]
    if {$wanted eq {}} {
      fail pins "$name belongs to no group of pins"
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      fail pins "$name is not placed"
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set found {}
        foreach edge $edges {
          lassign $edge edge_name axis at from to
          if {$axis eq "x" && ([$box xMin] == $at || [$box xMax] == $at) && $y >= $from && $y <= $to} {
            set found $edge
          }
          if {$axis eq "y" && ([$box yMin] == $at || [$box yMax] == $at) && $x >= $from && $x <= $to} {
            set found $edge
          }
        }
        if {$found eq {}} {
          fail pins [format "%s at (%.3f, %.3f) um is on no edge of the die" $name [microns $x] [microns $y]]
          continue
        }
        lassign $found edge_name axis at from to
        dict incr counts $edge_name
        if {$edge_name ne $wanted} {
          fail pins "$name is on the $edge_name edge, not on the $wanted edge"
          continue
        }
        if {$layer ne [dict get $layers $edge_name]} {
          fail pins "$name is on $layer, not [dict get $layers $edge_name]"
        }
        if {$name eq $clock} {
          set offset [microns [expr {($axis eq "y" ? $x : $y) - ($from + $to) / 2}]]
          puts [format "%s %.3f um from the middle of the %s edge" $clock $offset $edge_name]
          if {abs($offset) > [dict get $target clock_offset_um]} {
            fail pins [format "%s is %.3f um from the middle of the %s edge" $clock $offset $edge_name]
          }
        }
      }
    }
  }
  puts "pins [join [lmap {edge count} $counts {format "%s %d" $edge $count}] {, }]"
}

# ASAP7 fakeram pins lie on the west edge of the master
proc pin_edge_box {inst clear} {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 - MX {
      return [list [expr {$x0 - $clear}] $y0 $x0 $y1]
    }
    MY - R180 {
      return [list $x1 $y0 [expr {$x1 + $clear}] $y1]
    }
    default {
      return {}
    }
  }
}

proc check_macros {block target} {
  set core [box_of [$block getCoreArea]]
  lassign $core core_x0 core_y0 core_x1 core_y1
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set clear [expr {round([dict get $target pin_side_clear_um] * [$block getDbUnitsPerMicron])}]
  set min_row [expr {round([dict get $target min_row_um] * [$block getDbUnitsPerMicron])}]

  set macros [lsearch -all -inline -exact -index 1 \
    [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getType]}] BLOCK]
  set macros [lmap entry $macros {lindex $entry 0}]

  set row_top $core_y0
  foreach master_name [dict get $target macro_rows] {
    set row [lsearch -all -inline -glob [lmap inst $macros {list $inst [[$inst getMaster] getName]}] "* $master_name"]
    set row [lmap entry $row {lindex $entry 0}]
    if {[llength $row] != [dict get $target macros_per_row]} {
      fail macros "[llength $row] $master_name, expected [dict get $target macros_per_row]"
      continue
    }
    set row_bottoms [lsort -unique [lmap inst $row {[$inst getBBox] yMin}]]
    if {[llength $row_bottoms] != 1} {
      fail macros "the $master_name do not stand in one row"
    } elseif {[microns [expr {[lindex $row_bottoms 0] - $row_top}]] > 0.3} {
      fail macros "the $master_name row is not on the row south of it or on the core edge"
    }
    set row_top [tcl::mathfunc::max {*}[lmap inst $row {[$inst getBBox] yMax}]]
  }

  foreach inst $macros {
    set name [$inst getName]
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
      fail macros "$name is not fixed"
    }
    if {$grid > 0 && ($x0 % $grid || $y0 % $grid)} {
      fail macros "$name is off the manufacturing grid"
    }
    set edge [pin_edge_box $inst $clear]
    if {$edge eq {}} {
      fail macros "$name has orientation [$inst getOrient]"
      continue
    }
    if {![overlaps $edge $core] || [lindex $edge 0] < $core_x0 || [lindex $edge 2] > $core_x1} {
      fail macros "the pins of $name face the core edge"
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $edge [box_of [$other getBBox]]]} {
        fail macros "the pins of $name face [$other getName]"
      }
    }
    foreach gap [list [expr {$x0 - $core_x0}] [expr {$core_x1 - $x1}] [expr {$y0 - $core_y0}]] {
      if {$gap > 0 && $gap < $min_row} {
        fail macros "$name leaves [microns $gap] um to the core edge, too short a row for taps"
      }
    }
  }
  return $macros
}

# banks by index, each row in place on its core edge with its pin edge toward the spine
proc check_banks {block target} {
  set master_name [dict get $target bank_master]
  set core [box_of [$block getCoreArea]]
  set die [box_of [$block getDieArea]]
  set notch [notch_box $block]
  set tolerance [expr {round([dict get $target bank_edge_um] * [$block getDbUnitsPerMicron])}]

  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      incr count
    }
  }
  set expected 0
  dict for {row spec} [dict get $target bank_rows] {
    incr expected [llength [dict get $spec banks]]
  }
  if {$count != $expected} {
    fail macros "$count instances of $master_name, expected $expected"
  }

  set banks {}
  dict for {row spec} [dict get $target bank_rows] {
    foreach index [dict get $spec banks] {
      set inst [$block findInst u_bank$index]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
        fail macros "no u_bank$index of $master_name"
        continue
      }
      dict set banks $index $inst
      lassign [box_of [$inst getBBox]] x0 y0 x1 y1
      set orientation [$inst getOrient]
      set status [$inst getPlacementStatus]
      puts [format "u_bank%d %s %s at (%.3f, %.3f) um" $index $orientation $status [microns $x0] [microns $y0]]
      if {$orientation ne [dict get $spec orientation]} {
        fail macros "u_bank$index has orientation $orientation, not [dict get $spec orientation]"
      }
      if {$status ni {LOCKED FIRM}} {
        fail macros "u_bank$index is $status, not fixed"
      }
      set gap [expr {$row eq "south" ? $y0 - [lindex $core 1] : [lindex $core 3] - $y1}]
      if {abs($gap) > $tolerance} {
        fail macros "u_bank$index stands [microns $gap] um off the $row core edge"
      }
      if {$notch ne {} && [overlaps [box_of [$inst getBBox]] $notch]} {
        fail macros "u_bank$index overlaps the notch"
      }
      if {$x0 < [lindex $die 0] || $y0 < [lindex $die 1] || $x1 > [lindex $die 2] || $y1 > [lindex $die 3]} {
        fail macros "u_bank$index reaches outside the die"
      }
    }
  }
  dict for {index inst} $banks {
    dict for {other other_inst} $banks {
      if {$other > $index && [overlaps [box_of [$inst getBBox]] [box_of [$other_inst getBBox]]]} {
        fail macros "u_bank$index overlaps u_bank$other"
      }
    }
  }
  return $banks
}

# gaps between neighbouring banks of a row; the spine and the egress channel are printed only
proc check_channels {block target banks} {
  set limit [dict get $target max_channel_um]
  set lower_top {}
  set lower_east {}
  set upper_bottom {}
  dict for {row spec} [dict get $target bank_rows] {
    set placed {}
    foreach index [dict get $spec banks] {
      if {[dict exists $banks $index]} {
        lappend placed [list $index [[dict get $banks $index] getBBox]]
      }
    }
    set placed [lsort -integer -index 0 [lmap entry $placed {list [[lindex $entry 1] xMin] {*}$entry}]]
    foreach a [lrange $placed 0 end-1] b [lrange $placed 1 end] {
      lassign $a -> index_a box_a
      lassign $b -> index_b box_b
      set width [microns [expr {[$box_b xMin] - [$box_a xMax]}]]
      puts [format "channel u_bank%d to u_bank%d %.3f um" $index_a $index_b $width]
      if {$width > $limit} {
        fail channels [format "u_bank%d to u_bank%d is %.3f um, over %.1f um" $index_a $index_b $width $limit]
      }
    }
    foreach entry $placed {
      set box [lindex $entry 2]
      if {$row eq "south"} {
        lappend lower_top [$box yMax]
        lappend lower_east [$box xMax]
      } else {
        lappend upper_bottom [$box yMin]
      }
    }
  }
  if {[llength $lower_top] && [llength $upper_bottom]} {
    puts [format "spine %.3f um tall, not held to the channel limit" \
      [microns [expr {[tcl::mathfunc::min {*}$upper_bottom] - [tcl::mathfunc::max {*}$lower_top]}]]]
  }
  set notch [notch_box $block]
  if {$notch ne {} && [llength $lower_east]} {
    puts [format "egress channel %.3f um wide, not held to the channel limit" \
      [microns [expr {[lindex $notch 0] - [tcl::mathfunc::max {*}$lower_east]}]]]
  }
}

proc check_keepouts {block target macros} {
  lassign [dict get $target keepout_um] keep_x keep_y
  set dbu [$block getDbUnitsPerMicron]
  set keep_x [expr {round($keep_x * $dbu)}]
  set keep_y [expr {round($keep_y * $dbu)}]
  set zones {}
  foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    lappend zones [list [$inst getName] [list [expr {$x0 - $keep_x}] [expr {$y0 - $keep_y}] \
      [expr {$x1 + $keep_x}] [expr {$y1 + $keep_y}]]]
  }
  foreach row [$block getRows] {
    set box [box_of [$row getBBox]]
    foreach zone $zones {
      if {[overlaps $box [lindex $zone 1]]} {
        fail keepouts "row [$row getName] enters the keep-out of [lindex $zone 0]"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      fail placement "[$inst getName] is not placed"
      continue
    }
    set box [box_of [$inst getBBox]]
    foreach zone $zones {
      if {[overlaps $box [lindex $zone 1]]} {
        fail keepouts "[$inst getName] lies in the keep-out of [lindex $zone 0]"
      }
    }
  }
}

proc check_layers {block target settings} {
  set top [layer_number [dict get $target top_routing_layer]]
  if {![dict exists $settings MAX_ROUTING_LAYER]} {
    fail layers "MAX_ROUTING_LAYER is not set"
  } elseif {[dict get $settings MAX_ROUTING_LAYER] ne [dict get $target top_routing_layer]} {
    fail layers "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not [dict get $target top_routing_layer]"
  }

  # Supply above the top routing layer is allowed only on the macro supply layers, which
  # are also the only supply layers over a macro. The via stacks down to a macro's own
  # straps leave fill pads on the layers between, which are not straps.
  set macro_layers {}
  set macros {}
  if {[dict exists $target macro_supply_layers]} {
    set macro_layers [dict get $target macro_supply_layers]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] [box_of [$inst getBBox]]]
      }
    }
  }
  set notch [notch_box $block]
  foreach net [$block getNets] {
    set reported {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        set shape [box_of $box]
        if {[layer_number $layer] > $top && $layer ni $macro_layers} {
          set problem "on $layer"
        } elseif {$notch ne {} && [overlaps $shape $notch]} {
          set problem "on $layer in the notch"
        } else {
          set problem {}
          if {$layer ni $macro_layers && [$box getWireShapeType] ne "DRCFILL"} {
            foreach macro $macros {
              if {[overlaps $shape [lindex $macro 1]]} {
                set problem "on $layer over [lindex $macro 0]"
                break
              }
            }
          }
        }
        if {$problem ne {} && $problem ni $reported} {
          lappend reported $problem
          fail layers "supply wire of [$net getName] $problem"
        }
      }
    }
  }

  set supply_layer [dict get $target supply_pin_layer]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail supply "no $name pin"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          fail supply "$name pin on [[$box getTechLayer] getName], not $supply_layer"
          break
        }
      }
    }
  }
}

# the net that reaches net through buffers and inverter pairs, or NULL
proc buffered_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [expr {$inverted ? "NULL" : $net}]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [expr {$inverted ? "NULL" : $net}]
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

proc check_scan {block target settings} {
  set skip_patterns {}
  if {[dict exists $settings SCAN_SKIP_INSTANCES]} {
    set skip_patterns [dict get $settings SCAN_SKIP_INSTANCES]
  }
  set enable_port [$block findBTerm [dict get $target scan_enable]]
  if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    fail scan "no net on [dict get $target scan_enable]"
    return
  }
  set enable_net [$enable_port getNet]
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan_flops
      set enable [$inst findITerm SE]
      set input [$inst findITerm SI]
      if {[$enable getNet] eq "NULL" || [buffered_source [$enable getNet]] ne $enable_net} {
        fail scan "[$inst getName] SE is not on [$enable_net getName]"
      }
      if {[$input getNet] eq "NULL"} {
        fail scan "[$inst getName] SI is open"
      }
    } elseif {[regexp {^DFFH} $master]} {
      set skipped 0
      foreach pattern $skip_patterns {
        if {[string match $pattern [$inst getName]]} {
          set skipped 1
        }
      }
      if {!$skipped} {
        fail scan "[$inst getName] is still $master"
      }
    }
  }
  puts "scan flip-flops $scan_flops"
  if {$scan_flops == 0} {
    fail scan "no scan flip-flop"
  }
  check_chains $block $settings $scan_flops
  if {[dict exists $target bank_chains]} {
    check_bank_chains $block $target $settings
  }
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# chains by clock port in SCAN_DOMAINS, or SCAN_CHAINS chains of any clock
proc chain_domains {settings} {
  if {[dict exists $settings SCAN_DOMAINS]} {
    return [dict get $settings SCAN_DOMAINS]
  }
  if {[dict exists $settings SCAN_CHAINS]} {
    return [list {} [dict get $settings SCAN_CHAINS]]
  }
  return {}
}

# each chain runs from its scan_out bit back to its scan_in bit through SI pins
proc check_chains {block settings scan_flops} {
  set domains [chain_domains $settings]
  if {$domains eq {}} {
    fail chains "neither SCAN_DOMAINS nor SCAN_CHAINS is set"
    return
  }
  set on_chains 0
  set chain 0
  foreach {domain count} $domains {
    for {set last [expr {$chain + $count}]} {$chain < $last} {incr chain} {
      set out_port [$block findBTerm "[dict get $settings SCAN_OUT_PORT]\[$chain\]"]
      set in_name "[dict get $settings SCAN_IN_PORT]\[$chain\]"
      if {$out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
        fail chains "no net on scan output $chain"
        continue
      }
      set net [buffered_source [$out_port getNet]]
      set length 0
      while {1} {
        if {$net eq "NULL"} {
          fail chains "chain $chain is broken after $length flip-flops"
          break
        }
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $in_name] >= 0} {
          break
        }
        set flop NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set flop [$iterm getInst]
          }
        }
        if {$flop eq "NULL" || $length > $scan_flops} {
          fail chains "chain $chain does not lead back to $in_name"
          break
        }
        incr length
        if {$domain ne {}} {
          set clock [clock_source [$flop findITerm CLK]]
          if {$clock ne $domain} {
            fail chains "chain $chain of $domain holds [$flop getName], clocked by [expr {$clock eq {} ? "no port" : $clock}]"
          }
        }
        set net [buffered_source [[$flop findITerm SI] getNet]]
      }
      puts "scan chain $chain: $length flip-flops[expr {$domain eq {} ? {} : " on $domain"}]"
      incr on_chains $length
    }
  }
  if {$on_chains != $scan_flops} {
    fail chains "$on_chains of $scan_flops scan flip-flops are on the chains"
  }
}

# Bank b's chains take the scan ports after the top's own, in order of bank and chain,
# and reach the bank's pins through buffers only.
proc check_bank_chains {block target settings} {
  set in_port [dict get $settings SCAN_IN_PORT]
  set out_port [dict get $settings SCAN_OUT_PORT]
  set per_bank [dict get $target bank_chains]
  set first 0
  foreach {domain count} [chain_domains $settings] {
    incr first $count
  }
  set indices {}
  dict for {row spec} [dict get $target bank_rows] {
    lappend indices {*}[dict get $spec banks]
  }
  set indices [lsort -integer $indices]

  set ports 0
  foreach bterm [$block getBTerms] {
    if {[string match "$in_port\\\[*" [$bterm getName]]} {
      incr ports
    }
  }
  if {$ports != $first + $per_bank * [llength $indices]} {
    fail chains "$ports $in_port ports, expected [expr {$first + $per_bank * [llength $indices]}]"
  }

  set linked 0
  foreach index $indices {
    set inst [$block findInst u_bank$index]
    if {$inst eq "NULL"} {
      fail chains "no u_bank$index for chains [expr {$first + $per_bank * $index}] to [expr {$first + $per_bank * $index + $per_bank - 1}]"
      continue
    }
    for {set chain 0} {$chain < $per_bank} {incr chain} {
      set port_chain [expr {$first + $per_bank * $index + $chain}]
      set ok 1
      set top_in [$block findBTerm "$in_port\[$port_chain\]"]
      set bank_in [$inst findITerm "$in_port\[$chain\]"]
      if {$top_in eq "NULL" || $bank_in eq "NULL" || [$bank_in getNet] eq "NULL" \
          || [buffered_source [$bank_in getNet]] ne [$top_in getNet]} {
        fail chains "u_bank$index $in_port\[$chain\] is not fed from $in_port\[$port_chain\]"
        set ok 0
      }
      set top_out [$block findBTerm "$out_port\[$port_chain\]"]
      set bank_out [$inst findITerm "$out_port\[$chain\]"]
      if {$top_out eq "NULL" || $bank_out eq "NULL" || [$top_out getNet] eq "NULL" \
          || [buffered_source [$top_out getNet]] ne [$bank_out getNet]} {
        fail chains "$out_port\[$port_chain\] is not driven from u_bank$index $out_port\[$chain\]"
        set ok 0
      }
      incr linked $ok
    }
  }
  puts "bank chains: $linked of [expr {$per_bank * [llength $indices]}] on $in_port\[$first\] and up"
}

# CHECK_EDIT names a script that spoils the database, for negative tests
if {[catch {
  foreach name {CHECK_LEVEL CHECK_ODB CHECK_CONFIG} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  if {![dict exists $targets $::env(CHECK_LEVEL)]} {
    error "no targets for level $::env(CHECK_LEVEL)"
  }
  set target [dict get $targets $::env(CHECK_LEVEL)]
  set settings [read_settings $::env(CHECK_CONFIG)]

  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
  }

  check_outline $block $target $settings
  check_utilization $block $target
  if {[dict exists $target bank_rows]} {
    check_pin_sides $block $target
    set banks [check_banks $block $target]
    check_channels $block $target $banks
  } else {
    check_pins $block $target
    set macros [check_macros $block $target]
    check_keepouts $block $target $macros
  }
  check_layers $block $target $settings
  check_scan $block $target $settings
} message]} {
  puts "ERROR check_floorplan could not run: $message"
  exit 2
}

if {[llength $failures]} {
  set counts [lmap rule [lsort -unique $failures] {format "%s %d" $rule [llength [lsearch -all -exact $failures $rule]]}]
  puts "CHECK FAIL [join $counts {, }]"
  exit 1
}
puts "CHECK PASS $::env(CHECK_LEVEL) [file tail $::env(CHECK_ODB)]"
exit 0
