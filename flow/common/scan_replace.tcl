set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  error "scan enable port $::env(SCAN_ENABLE_PORT) not found"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

# synchronizer stages stay plain flops
set skip_patterns {}
if {[info exists ::env(SCAN_SKIP_INSTANCES)]} {
  set skip_patterns $::env(SCAN_SKIP_INSTANCES)
}

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} continue
  set skipped 0
  foreach pattern $skip_patterns {
    if {[string match $pattern [$inst getName]]} {
      set skipped 1
    }
  }
  if {!$skipped} {
    lappend flops $inst
  }
}

# SDFH has the pins of DFFHQN plus SE and SI, so the swap is a new instance under the old name
foreach inst $flops {
  regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "SDFHx${drive}_ASAP7_75t_$vt not found"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  # SI reads the D net until the chains are stitched, which adds no path of its own
  [$scan_flop findITerm SI] connect [dict get $nets D]
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
    incr left
  }
}
utl::report "Scan replace: [llength $flops] flip-flops swapped to SDFH, $left plain DFFHQN left"
