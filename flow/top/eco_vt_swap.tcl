# Hold repair by threshold-voltage swap, sourced by eco.tcl before any cell is added.
#
# The ASAP7 cells of one function and drive come in SLVT, LVT and RVT with the same outline
# and pins, so a cell swapped for a slower one keeps its place and its wires, and the routed
# database needs no detailed route after it. On each hold endpoint under the margin, the
# cells of its worst hold path (the launching flip-flop and the data path, not the capturing
# flip-flop) are tried one step slower in turn, from the one with the most setup slack on
# its output, and a swap is kept only if the endpoint's hold slack grows and no setup slack
# on the cell's output falls under the setup margin. In top run 8 the routed database held
# hold at -3.8 ps at FF after extraction, and the buffering repair that followed left nets
# that the incremental router could not finish (DRT-1231).

set ::vt_slower {_SL _L _L _R}

# cells given another master by replace_cell, kept or not (eco.tcl reads it)
set ::vt_swap_tried 0

proc vt_slower_master {master_name} {
  foreach {from to} $::vt_slower {
    if {[regexp "^(.*_ASAP7_75t)${from}\$" $master_name -> base]} {
      return "${base}${to}"
    }
  }
  return ""
}

# the same outline and the same pin shapes, so that the wires stay valid
proc same_footprint {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set boxes_a [lsort [lmap box [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] \
      {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
    set boxes_b [lsort [lmap box [concat {*}[lmap mpin [$other getMPins] {$mpin getGeometry}]] \
      {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
    if {$boxes_a ne $boxes_b} {
      return 0
    }
  }
  return 1
}

# slack in the user's time unit (ps here), as hold_endpoints in eco.tcl reads it
proc pin_slack {pin kind} {
  set slack [get_property $pin $kind]
  if {![string is double -strict $slack]} {
    return 1e30
  }
  return $slack
}

# worst setup slack on the instance's outputs
proc output_setup {sta_inst} {
  set setup 1e30
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[get_property $pin direction] ne "output"} continue
    set setup [expr {min($setup, [pin_slack $pin slack_max])}]
  }
  return $setup
}

# instances on the worst hold path into the pin, launching flip-flop included, as STA objects
proc hold_path_instances {pin} {
  set path_end [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if {$path_end eq ""} {
    return {}
  }
  set end_name [get_full_name [get_cells -of_objects $pin]]
  set names {}
  set insts {}
  foreach point [get_property $path_end points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin is_port]} continue
    set sta_inst [get_cells -of_objects $point_pin]
    set name [get_full_name $sta_inst]
    if {$name eq $end_name || [lsearch -exact $names $name] >= 0} continue
    lappend names $name
    lappend insts $sta_inst
  }
  return $insts
}

proc vt_swap_hold {hold_margin setup_margin} {
  set db [ord::get_db]
  set swaps 0
  set tried {}
  for {set round 0} {$round < 200} {incr round} {
    set endpoints [hold_endpoints $hold_margin]
    if {![llength $endpoints]} break
    set progress 0
    foreach pin $endpoints {
      set before [pin_slack $pin slack_min]
      if {$before >= $hold_margin} continue
      # candidates, most setup slack first
      set candidates {}
      foreach sta_inst [hold_path_instances $pin] {
        set name [get_full_name $sta_inst]
        if {[dict exists $tried $name]} continue
        set inst [sta::sta_to_db_inst $sta_inst]
        set from [[$inst getMaster] getName]
        set to [vt_slower_master $from]
        if {$to eq ""} continue
        set slower_master [$db findMaster $to]
        if {$slower_master eq "NULL" || ![same_footprint [$inst getMaster] $slower_master]} continue
        lappend candidates [list $sta_inst [output_setup $sta_inst] $from $to $name]
      }
      foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        lassign $candidate sta_inst setup from to name
        if {$setup < $setup_margin} break
        replace_cell $sta_inst $to
        incr ::vt_swap_tried
        set after [pin_slack $pin slack_min]
        set setup_after [output_setup $sta_inst]
        if {$after > $before && $setup_after >= $setup_margin} {
          incr swaps
          set progress 1
          utl::report [format "eco: %s %s -> %s, hold at %s %.2f -> %.2f ps, setup on its output %.2f ps" \
            $name $from $to [get_full_name $pin] $before $after $setup_after]
          break
        }
        replace_cell $sta_inst $from
        dict set tried $name 1
      }
    }
    if {!$progress} break
  }
  return $swaps
}
