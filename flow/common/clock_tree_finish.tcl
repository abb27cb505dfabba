set block [ord::get_db_block]

# buffers reached from the net through buffers alone that drive flip-flops
proc register_leaf_buffers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      foreach sink [$output getITerms] {
        if {[regexp {^(DFF|SDF|ASYNC)} [[[$sink getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

# Each macro clock pin gets a buffer of its own, like those of the nearest leaf of the
# register tree and fed from the same net, so the macro is clocked with the flip-flops.
foreach entry $::detached_macro_clocks {
  lassign $entry pin_name net_name
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set iterm [[$block findInst $inst_name] findITerm [string range $pin_name [expr {$split + 1}] end]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "$pin_name has no shape"
  }

  set nearest NULL
  set best 0
  foreach leaf [register_leaf_buffers [$block findNet $net_name]] {
    lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "no register tree below $net_name for $pin_name"
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_macro_$inst_name"]
  set clock_net [odb::dbNet_create $block "clknet_macro_$inst_name"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  # detailed placement moves it off the macro to the nearest free site
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::report [format "Clock tree: %s beside %s, fed like %s (%.1f um away)" \
    [$buffer getName] $pin_name [$nearest getName] [ord::dbu_to_microns $best]]
}
estimate_parasitics -placement

source [file join [file dirname [info script]] post_cts_constraints.tcl]

set ::summary_report 4_clock_tree.rpt
source [file join [file dirname [info script]] report_summary.tcl]
