# a deliberately spoiled placement: one SRAM moved onto another, one cell's VDD cut
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set moved [lindex $srams 1]
set anchor [[lindex $srams 0] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$anchor xMin] + 1}] [$anchor yMin]

foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
    break
  }
}
