set targets {
  bank {
    outline_um {100.0 144.0}
    outline_tolerance 0.02
    max_utilization_pct 52.0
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
  set core [$block getCoreArea]
  lassign [dict get $target outline_um] width height
  set tolerance [dict get $target outline_tolerance]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  if {abs($die_width - $width) > $tolerance * $width || abs($die_height - $height) > $tolerance * $height} {
    fail outline "die is $die_width x $die_height um, target $width x $height"
  }
  foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
    if {![dict exists $settings $name]} {
      fail settings "$name is not set"
      continue
    }
    set wanted [lmap value [dict get $settings $name] {expr {double($value)}}]
    set found [lmap value [box_of $box] {microns $value}]
    foreach a $wanted b $found {
      if {abs($a - $b) > 0.001} {
        fail settings "$name is $wanted in the settings and $found in the database"
        break
      }
    }
  }
}

proc check_utilization {block target} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW BLOCK}} {
      set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set percent [expr {100.0 * $used / $area}]
  puts [format "utilization %.1f%% of %.0f um2" $percent $area]
  if {$percent > [dict get $target max_utilization_pct]} {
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
  } elseif {[layer_number [dict get $settings MAX_ROUTING_LAYER]] > $top} {
    fail layers "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], above [dict get $target top_routing_layer]"
  }

  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[layer_number [$layer getName]] > $top} {
          fail layers "supply wire of [$net getName] on [$layer getName]"
          break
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
  if {[dict exists $settings SCAN_CHAINS]} {
    check_chains $block $settings $scan_flops
  }
}

# each chain runs from its scan_out bit back to its scan_in bit through SI pins
proc check_chains {block settings scan_flops} {
  set on_chains 0
  for {set chain 0} {$chain < [dict get $settings SCAN_CHAINS]} {incr chain} {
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
      set net [buffered_source [[$flop findITerm SI] getNet]]
    }
    puts "scan chain $chain: $length flip-flops"
    incr on_chains $length
  }
  if {$on_chains != $scan_flops} {
    fail chains "$on_chains of $scan_flops scan flip-flops are on the chains"
  }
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
  check_pins $block $target
  set macros [check_macros $block $target]
  check_keepouts $block $target $macros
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
