set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set work $::env(VIEW_WORK)
set written_sdc $work/views_$corner.sdc
file mkdir $out $work

# The views are written into the work folder and copied out once their checks pass. With
# VIEW_CHECK_ONLY the checks are run on the views already in VIEW_OUT.
set check_only [expr {[info exists ::env(VIEW_CHECK_ONLY)] && $::env(VIEW_CHECK_ONLY)}]
set folder [expr {$check_only ? $out : $work}]
set lib $folder/cqm_top_$corner.lib
set lef $folder/cqm_top.lef
set failures 0

proc fail {check message} {
  puts "FAIL $check: $message"
  incr ::failures
}

proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc write_file {path text} {
  set stream [open $path.part w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $path.part $path
}

# one corner a session, since with several loaded every view gets the slow clock-to-output
if {!$check_only} {
  foreach file [list {*}$::env([dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]) \
                  $::env(VIEW_BANK_VIEWS)/cqm_bank_$corner.lib] {
    read_liberty $file
  }
}
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing model
if {!$check_only} {
  # The hand-off's func SDC takes sign-off's side of the mode branches, so scan_en is held
  # at 0 and has no arc. The flow's side leaves it free under a multicycle path, which an
  # arc of the model would carry without saying so.
  set ::clock_tree_built 1
  set ::timing_view 1
  source $::env(VIEW_SDC)
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
  # the chip balances its taps against the latency inside the model
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name cqm_top_$corner $lib
  write_sdc -no_timestamp $written_sdc
}

# abstract, written once, from the typical session
if {$corner eq "typ" && !$check_only} {
  write_abstract_lef -bloat_occupied_layers $work/cqm_top.bloated.lef
}

# the L: the bounding box less the notch, which lies between the one corner of the box that
# the die polygon lacks and the polygon's inner corner
set vertices [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$vertices size]} {incr index} {
  set point [$vertices get $index]
  lappend points [list [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]]
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set xs [lmap point $points {lindex $point 0}]
set ys [lmap point $points {lindex $point 1}]
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
lassign $box box_x0 box_y0 box_x1 box_y1
set missing {}
set inner {}
foreach corner_point [list [list $box_x0 $box_y0] [list $box_x1 $box_y0] [list $box_x1 $box_y1] [list $box_x0 $box_y1]] {
  if {$corner_point ni $points} {
    lappend missing $corner_point
  }
}
foreach point $points {
  lassign $point x y
  if {$x != $box_x0 && $x != $box_x1 && $y != $box_y0 && $y != $box_y1} {
    lappend inner $point
  }
}
if {[llength $points] != 6 || [llength $missing] != 1 || [llength $inner] != 1} {
  puts "FAIL abstract: the die is not an L: $points"
  exit 1
}
lassign [lindex $missing 0] missing_x missing_y
lassign [lindex $inner 0] inner_x inner_y
set notch [list [expr {min($missing_x, $inner_x)}] [expr {min($missing_y, $inner_y)}] \
             [expr {max($missing_x, $inner_x)}] [expr {max($missing_y, $inner_y)}]]
set tolerance 1e-6

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - $::tolerance && $bx0 < $ax1 - $::tolerance && $ay0 < $by1 - $::tolerance && $by0 < $ay1 - $::tolerance}
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 + $::tolerance && $bx0 <= $ax1 + $::tolerance && $ay0 <= $by1 + $::tolerance && $by0 <= $ay1 + $::tolerance}
}

proc inside_l {rect} {
  lassign $rect x0 y0 x1 y1
  lassign $::box bx0 by0 bx1 by1
  expr {$x0 >= $bx0 - $::tolerance && $y0 >= $by0 - $::tolerance && $x1 <= $bx1 + $::tolerance &&
        $y1 <= $by1 + $::tolerance && ![overlaps $rect $::notch]}
}

# the parts of a rectangle outside a cut
proc subtract {rect cut} {
  if {![overlaps $rect $cut]} {
    return [list $rect]
  }
  lassign $rect x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  set parts {}
  if {$cx0 > $x0} { lappend parts [list $x0 $y0 $cx0 $y1] }
  if {$cx1 < $x1} { lappend parts [list $cx1 $y0 $x1 $y1] }
  set mx0 [expr {max($x0, $cx0)}]
  set mx1 [expr {min($x1, $cx1)}]
  if {$cy0 > $y0} { lappend parts [list $mx0 $y0 $mx1 $cy0] }
  if {$cy1 < $y1} { lappend parts [list $mx0 $cy1 $mx1 $y1] }
  return $parts
}

# head, pins and obstructions of a LEF macro
proc parse_lef {path} {
  set head {}
  set pins [dict create]
  set obstructions [dict create]
  set section head
  set layer ""
  foreach line [split [read_file $path] \n] {
    set words [regexp -inline -all {\S+} $line]
    switch -- $section {
      head {
        if {[lindex $words 0] eq "PIN"} {
          set section pin
          set pin [lindex $words 1]
          dict set pins $pin [list $line]
        } elseif {[lindex $words 0] eq "OBS"} {
          set section obs
        } else {
          lappend head $line
        }
      }
      pin {
        dict lappend pins $pin $line
        if {$words eq [list END $pin]} {
          set section head
        }
      }
      obs {
        if {[lindex $words 0] eq "LAYER"} {
          set layer [lindex $words 1]
        } elseif {[lindex $words 0] eq "RECT"} {
          dict lappend obstructions $layer [lrange $words 1 4]
        } elseif {[lindex $words 0] eq "END"} {
          set section tail
        } elseif {[llength $words]} {
          puts "FAIL abstract: $path: unread obstruction line: $line"
          exit 1
        }
      }
    }
  }
  return [list $head $pins $obstructions]
}

# layer and rectangle of each shape of a pin
proc pin_shapes {lines} {
  set shapes {}
  set layer ""
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {[lindex $words 0] eq "RECT"} {
      lappend shapes [list $layer [lrange $words 1 4]]
    } elseif {[lindex $words 0] eq "POLYGON"} {
      lappend shapes [list $layer POLYGON]
    }
  }
  return $shapes
}

# the edge of the L that a pin touches, and the way into the block
proc pin_edge {rect} {
  lassign $rect x0 y0 x1 y1
  foreach {side coordinate} [list west $x0 east $x1 south $y0 north $y1] {
    set vertical [expr {$side in {west east}}]
    foreach edge_point $::points next [concat [lrange $::points 1 end] [lrange $::points 0 0]] {
      lassign $edge_point ex0 ey0
      lassign $next ex1 ey1
      if {$vertical && $ex0 == $ex1 && abs($coordinate - $ex0) < $::tolerance &&
          min($ey0, $ey1) <= $y0 + $::tolerance && $y1 <= max($ey0, $ey1) + $::tolerance} {
        return [list x $ex0 [expr {$side eq "west" ? 1 : -1}]]
      }
      if {!$vertical && $ey0 == $ey1 && abs($coordinate - $ey0) < $::tolerance &&
          min($ex0, $ex1) <= $x0 + $::tolerance && $x1 <= max($ex0, $ex1) + $::tolerance} {
        return [list y $ey0 [expr {$side eq "south" ? 1 : -1}]]
      }
    }
  }
  return {}
}

# The obstruction of a pin's layer is opened over each pin's own shape, which reaches 0.5 um
# in from the edge. A chip wire on the pin's track runs onto it, or drops a via onto it, and
# turns onto the track outside the block, where the chip keeps 2.16 um free along these edges
# (Kokand-CQM integration, Keep-out around the block). A wider or deeper opening, of the
# layer's spacing each side and 1.0 um, showed wires of neighbouring pins' nets within the
# spacing of it on the routed top, which a chip wire in the opening would have broken.
proc spacing_um {layer} {
  expr {[[[ord::get_db_tech] findLayer $layer] getSpacing] / double($::dbu)}
}

proc grown {rect by} {
  lassign $rect x0 y0 x1 y1
  list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

proc lef_number {value} {
  regsub {\.?0+$} [format %.3f $value] ""
}

proc shape_um {rect} {
  lmap value $rect {expr {$value / double($::dbu)}}
}

# layer, rectangle and port of the opening in front of each signal pin
proc pin_windows {pins} {
  set windows {}
  dict for {name lines} $pins {
    if {$name in {VDD VSS}} continue
    foreach shape [pin_shapes $lines] {
      lassign $shape layer rect
      if {$rect eq "POLYGON"} continue
      set edge [pin_edge $rect]
      if {$edge eq ""} continue
      lassign $edge axis line inward
      lassign $rect x0 y0 x1 y1
      lappend windows [list $layer $rect $name]
    }
  }
  return $windows
}

# Shapes of the routed top on the windows' layers near them, with their owners: signal wires
# and vias, supply wires and the hardened banks. Standard cells use M1 and M2 alone.
proc layer_shapes {layers zones} {
  set found {}
  set tech [ord::get_db_tech]
  set decoder [odb::dbWireDecoder]
  set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
               $odb::dbWireDecoder_VWIRE]
  set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  foreach net [$::block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      set layer ""
      set previous ""
      while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in $paths} {
          set layer [[$decoder getLayer] getName]
          set previous ""
        } elseif {$op in $points} {
          lassign [$decoder getPoint] x y
          if {$layer in $layers} {
            set half [expr {[[$tech findLayer $layer] getWidth] / 2.0}]
            lassign [expr {$previous eq "" ? [list $x $y] : $previous}] px py
            lappend found [list $layer [shape_um [list [expr {min($px, $x) - $half}] [expr {min($py, $y) - $half}] \
                                                   [expr {max($px, $x) + $half}] [expr {max($py, $y) + $half}]]] $name]
          }
          set previous [list $x $y]
        } elseif {$op in $vias} {
          set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
          if {$previous ne ""} {
            lassign $previous x y
            foreach via_box [$via getBoxes] {
              set via_layer [$via_box getTechLayer]
              if {$via_layer ne "NULL" && [$via_layer getName] in $layers} {
                lappend found [list [$via_layer getName] [shape_um [list [expr {$x + [$via_box xMin]}] \
                  [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]] $name]
              }
            }
          }
          set layer [[$via getTopLayer] getName]
        }
      }
    }
    # a supply via counts, by its outline, on every layer from its bottom to its top
    foreach swire [$net getSWires] {
      foreach wire_box [$swire getWires] {
        set rect [shape_um [list [$wire_box xMin] [$wire_box yMin] [$wire_box xMax] [$wire_box yMax]]]
        if {[$wire_box isVia]} {
          set via [$wire_box getTechVia]
          if {$via eq "NULL"} {
            set via [$wire_box getBlockVia]
          }
          set bottom [[$via getBottomLayer] getRoutingLevel]
          set top [[$via getTopLayer] getRoutingLevel]
          foreach layer $layers {
            set level [[$tech findLayer $layer] getRoutingLevel]
            if {$level >= $bottom && $level <= $top} {
              lappend found [list $layer $rect $name]
            }
          }
        } elseif {[[$wire_box getTechLayer] getName] in $layers} {
          lappend found [list [[$wire_box getTechLayer] getName] $rect $name]
        }
      }
    }
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set used [lmap box [$master getObstructions] {[$box getTechLayer] getName}]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend used {*}[lmap box [$mpin getGeometry] {[$box getTechLayer] getName}]
      }
    }
    set bbox [$inst getBBox]
    set rect [shape_um [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]
    foreach layer $layers {
      if {$layer in $used} {
        lappend found [list $layer $rect [$inst getName]]
      }
    }
  }
  return [lmap shape $found {
    set near 0
    foreach zone $zones {
      if {[touches [lindex $shape 1] $zone]} {
        set near 1
        break
      }
    }
    if {!$near} continue
    set shape
  }]
}

# abstract with the notch free, the pin windows open and the chip's symmetry
if {$corner eq "typ" && !$check_only} {
  lassign [parse_lef $work/cqm_top.bloated.lef] head pins obstructions
  set windows [pin_windows $pins]

  # nothing but the pin's own net may lie in its window or within the spacing of it
  set layers [lsort -unique [lmap window $windows {lindex $window 0}]]
  # a shape exactly at the spacing is allowed, so the zone stops just short of it
  set zones [lmap window $windows {grown [lindex $window 1] [expr {[spacing_um [lindex $window 0]] - 2 * $::tolerance - 0.001}]}]
  set shapes [layer_shapes $layers $zones]
  foreach window $windows zone $zones {
    lassign $window layer rect port
    set own [[[$block findBTerm $port] getNet] getName]
    foreach shape $shapes {
      lassign $shape shape_layer shape_rect owner
      if {$shape_layer eq $layer && $owner ne $own && [touches $shape_rect $zone]} {
        fail abstract "$layer shape of $owner at $shape_rect lies within the spacing of the window of $port"
      }
    }
  }
  puts "abstract: [llength $windows] pin windows over the pins' own shapes, [llength $shapes] shapes near them"

  set kept {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $obstructions $layer]} continue
    set rects {}
    foreach rect [dict get $obstructions $layer] {
      lassign $rect x0 y0 x1 y1
      set rects [concat $rects [subtract [list [expr {max($x0, $box_x0)}] [expr {max($y0, $box_y0)}] \
                                              [expr {min($x1, $box_x1)}] [expr {min($y1, $box_y1)}]] $notch]]
    }
    foreach window $windows {
      if {[lindex $window 0] ne $layer} continue
      set rects [concat {*}[lmap rect $rects {subtract $rect [lindex $window 1]}]]
    }
    # supply straps stay pins, clear of the obstruction by the layer's spacing
    set spacing [spacing_um $layer]
    foreach name {VDD VSS} {
      if {![dict exists $pins $name]} continue
      foreach shape [pin_shapes [dict get $pins $name]] {
        lassign $shape shape_layer rect
        if {$shape_layer ne $layer} continue
        lassign $rect x0 y0 x1 y1
        set cut [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
        set rects [concat {*}[lmap piece $rects {subtract $piece $cut}]]
      }
    }
    lappend kept "    LAYER $layer ;"
    foreach rect $rects {
      lappend kept "      RECT [join [lmap value $rect {lef_number $value}]] ;"
    }
  }

  set lines {}
  foreach line $head {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] in {ORIGIN SYMMETRY}} continue
    lappend lines $line
    if {[lindex $words 0] eq "CLASS"} {
      lappend lines "  ORIGIN 0 0 ;"
    } elseif {[lindex $words 0] eq "SIZE"} {
      # the second scheduler core stands in MY; MX and R90 would turn the notch away
      lappend lines "  SYMMETRY Y ;"
    }
  }
  # The M9 straps reach 0.009 um past the south edge, so their pin shapes end at the edge.
  dict for {name pin_lines} $pins {
    foreach line $pin_lines {
      set words [regexp -inline -all {\S+} $line]
      if {$name in {VDD VSS} && [lindex $words 0] eq "RECT"} {
        lassign [lrange $words 1 4] x0 y0 x1 y1
        set clipped [list [expr {max($x0, $box_x0)}] [expr {max($y0, $box_y0)}] [expr {min($x1, $box_x1)}] [expr {min($y1, $box_y1)}]]
        set line "        RECT [join [lmap value $clipped {lef_number $value}]] ;"
      }
      lappend lines $line
    }
  }
  lappend lines "  OBS" {*}$kept "  END" "END [$block getName]" "" "END LIBRARY" ""
  write_file $lef [join $lines \n]
}

# abstract check
if {$corner eq "typ"} {
  lassign [parse_lef $lef] head pins obstructions
  set text [read_file $lef]
  set size "[format %g [expr {$box_x1 - $box_x0}]] BY [format %g [expr {$box_y1 - $box_y0}]]"
  foreach {pattern what} [list {\n\s*CLASS BLOCK ;} "CLASS BLOCK" {\n\s*ORIGIN 0 0 ;} "ORIGIN 0 0" \
                              "\n\\s*SIZE $size ;" "SIZE $size" {\n\s*SYMMETRY Y ;} "SYMMETRY Y"] {
    if {![regexp -- $pattern $text]} {
      fail abstract "$lef lacks $what"
    }
  }
  if {[regexp -all {\n\s*SYMMETRY} $text] != 1} {
    fail abstract "$lef has [regexp -all {\n\s*SYMMETRY} $text] SYMMETRY statements"
  }
  dict for {layer rects} $obstructions {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7 M8 M9}} {
      fail abstract "obstruction on $layer, which is no routing layer of the block"
    }
    foreach rect $rects {
      if {![inside_l $rect]} {
        fail abstract "$layer obstruction $rect lies in the notch or outside the L"
      }
    }
  }
  set windows [pin_windows $pins]
  foreach window $windows {
    lassign $window layer rect port
    if {![dict exists $obstructions $layer]} continue
    foreach obstruction [dict get $obstructions $layer] {
      if {[overlaps $obstruction $rect]} {
        fail abstract "$layer obstruction $obstruction reaches into the window of $port"
      }
    }
  }
  dict for {name lines} $pins {
    foreach shape [pin_shapes $lines] {
      lassign $shape layer rect
      if {$rect eq "POLYGON" || ![inside_l $rect]} {
        fail abstract "pin $name: $layer shape $rect lies in the notch or outside the L"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
      fail abstract "port $name of the database has no PIN"
      continue
    }
    set lines [dict get $pins $name]
    set written_shapes [lmap shape [pin_shapes $lines] {
      list [lindex $shape 0] [lmap value [lindex $shape 1] {lef_number $value}]
    }]
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set rect [shape_um [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]]
        set rect [list [expr {max([lindex $rect 0], $box_x0)}] [expr {max([lindex $rect 1], $box_y0)}] \
                    [expr {min([lindex $rect 2], $box_x1)}] [expr {min([lindex $rect 3], $box_y1)}]]
        set shape [list [[$pin_box getTechLayer] getName] [lmap value $rect {lef_number $value}]]
        if {$shape ni $written_shapes} {
          fail abstract "pin $name lacks the database's [lindex $shape 0] shape [lindex $shape 1]"
        }
      }
    }
    foreach {keyword value} [list DIRECTION [$bterm getIoType] USE [$bterm getSigType]] {
      if {[lsearch -regexp $lines "^\\s*$keyword $value ;"] < 0} {
        fail abstract "pin $name lacks $keyword $value"
      }
    }
  }
  puts "abstract: [dict size $pins] pins, obstructions on [join [dict keys $obstructions] { }], [llength $windows] pin windows"
}

# model check: setup and hold at every input, clock-to-output at every output
set arcs [dict create]
set pin ""
set related ""
foreach line [split [read_file $lib] \n] {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set pin [string map {\\ ""} $name]
  } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
    set related $name
  } elseif {[regexp {timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type] && $pin ne ""} {
    dict lappend arcs $pin "$type/$related"
  }
}

# Ports without an arc must be constant outputs, unread inputs, or ports that the
# constraints give no delay, and so no clock.
set written [read_file $written_sdc]
set delayed {}
foreach {- ports} [regexp -all -inline {set_(?:input|output)_delay[^\n]*\[get_ports \{([^\}]*)\}\]} $written] {
  lappend delayed {*}$ports
}
set clocks {}
foreach {- ports} [regexp -all -inline {create_clock[^\n]*\[get_ports \{([^\}]*)\}\]} $written] {
  lappend clocks {*}$ports
}
set held [dict create]
foreach {- value ports} [regexp -all -inline {set_case_analysis (\S+) \[get_ports \{([^\}]*)\}\]} $written] {
  foreach port $ports {
    dict set held $port $value
  }
}
set unexplained {}
set explained 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set port [$bterm getName]
  if {$port in $clocks} continue
  set found [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}]
  if {[$bterm getIoType] eq "INPUT"} {
    set complete [expr {[lsearch -glob $found setup_*] >= 0 && [lsearch -glob $found hold_*] >= 0}]
  } else {
    set complete [expr {[lsearch -regexp $found {^(rising|falling)_edge/}] >= 0}]
  }
  if {$complete} continue

  set net [$bterm getNet]
  set reason ""
  if {[$bterm getIoType] eq "OUTPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getMTerm] getMaster] getName]]} {
        set reason "constant output, driven by [[$iterm getInst] getName]"
      }
    }
  } elseif {[llength [$net getITerms]] == 0} {
    set reason "unread input, its net has no load"
  } elseif {[dict exists $held $port]} {
    set reason "held at [dict get $held $port] by case analysis in the func mode"
  }
  if {$reason eq "" && $port ni $delayed} {
    set reason "the constraints give it no input or output delay, so no clock"
  }
  if {$reason eq ""} {
    lappend unexplained "$port ([join $found {, }])"
  } else {
    incr explained
    puts "no arc: $port, $reason"
  }
}
if {[llength $unexplained]} {
  fail model "[llength $unexplained] ports of $lib lack an arc: [join [lrange $unexplained 0 9] {; }]"
}
puts "model $corner: [dict size $arcs] pins with arcs, $explained ports without one"

if {$failures} {
  exit 1
}
if {!$check_only} {
  exec cp $lib $out/
  if {$corner eq "typ"} {
    exec cp $lef $out/
  }
}
