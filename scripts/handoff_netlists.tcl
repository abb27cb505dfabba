# the timing netlist as the project's checks write it, then the physical one with every
# cell and the supply pins, each headed by a line that says which it is
source [file join [file dirname [info script]] write_netlist.tcl]
write_verilog -include_pwr_gnd $::env(NETLIST_PHYSICAL_V)

proc headed {path line} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set stream [open $path w]
  puts $stream $line
  puts -nonewline $stream $text
  close $stream
}

set level [[ord::get_db_block] getName]
set origin "written by OpenROAD write_verilog from $::env(NETLIST_ODB) for make handoff"
headed $::env(NETLIST_V) "// $level timing netlist, without taps, fill or decaps (scripts/write_netlist.tcl), $origin"
headed $::env(NETLIST_PHYSICAL_V) "// $level physical netlist, with taps, fill, decaps and supply pins (-include_pwr_gnd), $origin"
