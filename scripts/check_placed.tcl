# macro legality and supply connection of a placed database; CHECK_ODB names it,
# CHECK_EDIT may name a script that spoils it first

set failures 0

proc fail {message} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "FAIL $message"
  }
}

proc check_macros {block} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {![$inst isFixed]} {
      fail "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macros: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macros: $name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  puts "macros: [llength $macros] checked"
  if {[llength $macros] == 0} {
    fail "macros: none found"
  }
}

proc check_supplies {block} {
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "supplies: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        fail "supplies: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
      }
    }
  }
  puts "supplies: $pins supply pins checked"
  if {$pins == 0} {
    fail "supplies: no supply pin found"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
      fail "supplies: [$net getName] has no grid"
    }
  }
}

if {[catch {
  if {![info exists ::env(CHECK_ODB)]} {
    error "CHECK_ODB is not set"
  }
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
  }
  check_macros $block
  check_supplies $block
} message]} {
  puts "ERROR check_placed could not run: $message"
  exit 2
}

if {$failures} {
  puts "CHECK FAIL $failures"
  exit 1
}
puts "CHECK PASS [file tail $::env(CHECK_ODB)]"
exit 0
