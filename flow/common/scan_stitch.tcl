set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band [expr {round($::env(SCAN_BAND_UM) * [$block getDbUnitsPerMicron])}]

set skip_patterns {}
if {[info exists ::env(SCAN_SKIP_INSTANCES)]} {
  set skip_patterns $::env(SCAN_SKIP_INSTANCES)
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# removes the buffers and tie cells that drive nothing any more, back to their source
proc sweep_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set skipped 0
  foreach pattern $skip_patterns {
    if {[string match $pattern [$inst getName]]} {
      set skipped 1
    }
  }
  if {$skipped} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
if {[llength $flops] < $chains} {
  error "[llength $flops] scan flip-flops for $chains chains"
}

# equal chains in vertical stripes, each walked in horizontal bands from north to south,
# east and west in turn, so that every link joins neighbours
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set ordered {}
  foreach flop $stripe {
    lassign $flop inst x y
    set row [expr {-($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $inst $row $key]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]

  set previous [port_net $block "$::env(SCAN_IN_PORT)\[$chain\]"]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $block $inst QN]
  }

  set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if {$out_port eq "NULL"} {
    error "scan port $::env(SCAN_OUT_PORT)\[$chain\] not found"
  }
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  sweep_dead_drivers $old_net
  utl::report "Scan chain $chain: [llength $ordered] flip-flops"
}
