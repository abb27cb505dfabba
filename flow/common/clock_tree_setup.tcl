source [file join [file dirname [info script]] scan_sizes.tcl]

# The platform estimates clock wires at 51 ohm/um. The tree routes on M4 and up, so it is sized
# with M5's resistance instead, which takes about a third off the insertion delay.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, balanced apart from the registers. Their
# clock pins are taken off the net here and hung on the register tree once it is built.
# CTS_DETACH_MASTERS narrows this to some masters: a hardened block stays on the builder's
# macro tree, which balances its clock pin against the insertion delay in its timing view.
set ::detached_macro_clocks {}
set detach_masters [expr {[info exists ::env(CTS_DETACH_MASTERS)] ? $::env(CTS_DETACH_MASTERS) : "*"}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set detach 0
  foreach pattern $detach_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set detach 1
    }
  }
  if {!$detach} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![get_property [get_pins $pin_name] is_clock]} continue
    lappend ::detached_macro_clocks [list $pin_name [$net getName]]
    $iterm disconnect
  }
}
utl::report "Clock tree: [llength $::detached_macro_clocks] macro clock pins taken off the clock net"
