set block [ord::get_db_block]
set band [expr {round($::env(SCAN_BAND_UM) * [$block getDbUnitsPerMicron])}]

# chains per clock port, numbered in this order; one domain of SCAN_CHAINS chains by default
if {[info exists ::env(SCAN_DOMAINS)]} {
  set domains $::env(SCAN_DOMAINS)
} else {
  set domains [list {} $::env(SCAN_CHAINS)]
}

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

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] passes $master"
    }
  }
  error "no clock port behind [[$iterm getInst] getName]"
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
  set domain [expr {[lindex $domains 0] eq {} ? {} : [clock_port [$inst findITerm CLK]]}]
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst $x $y]
}

# Each domain's chains take equal vertical stripes, each walked in horizontal bands from
# north to south, east and west in turn, so that every link joins neighbors.
set chain 0
foreach {domain chains} $domains {
  if {![dict exists $flops $domain]} {
    error "no scan flip-flop clocked by $domain"
  }
  set members [lsort -integer -index 1 [dict get $flops $domain]]
  if {[llength $members] < $chains} {
    error "[llength $members] scan flip-flops for $chains chains"
  }
  set per_chain [expr {int(ceil([llength $members] / double($chains)))}]
  for {set index 0} {$index < $chains} {incr index} {
    set stripe [lrange $members [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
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
    set message "Scan chain $chain: [llength $ordered] flip-flops"
    if {$domain ne {}} {
      append message " on $domain"
    }
    utl::report $message
    incr chain
  }
}

# no scan flip-flop may be left off the chains
dict for {domain members} $flops {
  if {$domain ni [dict keys $domains]} {
    error "[llength $members] scan flip-flops clocked by $domain have no chain"
  }
}

# supplies of the cells that placement added
global_connect
