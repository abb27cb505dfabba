# one scan input moved from its neighbor's output to the flip-flop before that, so
# the chain skips one flip-flop and is one shorter
proc driver_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  set neighbor [driver_flop [$scan_input getNet]]
  if {$neighbor eq "NULL"} continue
  set before [driver_flop [[$neighbor findITerm SI] getNet]]
  if {$before eq "NULL"} continue
  $scan_input disconnect
  $scan_input connect [[$before findITerm QN] getNet]
  puts "[$inst getName]/SI moved from [$neighbor getName]/QN to [$before getName]/QN"
  break
}
