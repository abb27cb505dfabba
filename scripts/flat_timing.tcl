# exit 0: no negative slack; 1: negative slack or unannotated nets; 2: could not run
proc cannot_run {message} {
  puts "flat_timing: cannot run: $message"
  exit 2
}

proc captured {script} {
  sta::redirect_string_begin
  uplevel 1 $script
  return [sta::redirect_string_end]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    cannot_run "$name is not set"
  }
  return $default
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set work [setting FLAT_WORK]
set estimate [setting FLAT_ESTIMATE 0]
set max_unannotated [setting FLAT_MAX_UNANNOTATED 10]
set top_netlist [setting FLAT_TOP_NETLIST]
set bank_netlist [setting FLAT_BANK_NETLIST]
set sdc [setting FLAT_SDC constraints/cqm_top.$mode.sdc]
set inputs [list $top_netlist $bank_netlist $sdc]
if {!$estimate} {
  set top_spef [setting FLAT_TOP_SPEF]
  set bank_spef [setting FLAT_BANK_SPEF]
  lappend inputs $top_spef $bank_spef
}
foreach path $inputs {
  if {![file readable $path]} {
    cannot_run "$path is missing"
  }
}
if {![dict exists {slow SS fast FF} $corner]} {
  cannot_run "corner $corner is neither slow nor fast"
}
file mkdir $work
set label "$mode/$corner"
if {$estimate} {
  set label "$label ESTIMATE (placed netlists, no parasitics, ideal clocks)"
}
puts "flat_timing $label"

# Liberty of the corner: LVT, RVT and SLVT cells, and the SRAMs
set tag [dict get {slow SS fast FF} $corner]
set library [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set libs {}
foreach flavor {LVT RVT SLVT} {
  foreach name [list AO_${flavor}_${tag}_nldm_211120.lib.gz INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
                  OA_${flavor}_${tag}_nldm_211120.lib.gz SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz \
                  SEQ_${flavor}_${tag}_nldm_220123.lib] {
    lappend libs $library/asap7sc7p5t_$name
  }
}
lappend libs $library/fakeram_256x64.lib $library/fakeram7_256x34.lib

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, as in
# shift mode, because the falling-only arc's condition disables the default arc.
# A copy without that condition keeps the gated registers timed.
set timer_libs {}
foreach path $libs {
  if {![file readable $path]} {
    cannot_run "$path is missing"
  }
  if {[string match *SEQ_* $path]} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$mended == 0} {
      cannot_run "no clock gate arc to mend in $path"
    }
    set path $work/[file tail $path]
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
  }
  lappend timer_libs $path
}
suppress_msg 1212
foreach path $timer_libs {
  read_liberty $path
}

# both levels, the bank linked as its netlist
set link_make_black_boxes 0
read_verilog $top_netlist
read_verilog $bank_netlist
if {[catch {link_design cqm_top} message]} {
  cannot_run "link_design: $message"
}
set banks {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "cqm_bank"} {
    if {![get_property $instance is_hierarchical]} {
      cannot_run "[get_full_name $instance] is not linked to the bank's netlist"
    }
    lappend banks [get_full_name $instance]
  }
}
if {[llength $banks] != 8} {
  cannot_run "[llength $banks] bank instances in $top_netlist, not 8"
}

# parasitics
set annotation_failed 0
if {!$estimate} {
  # Names under a kept module hold a slash. The reader maps the file's own divider,
  # so the timer's divider stays at the slash for the netlist's escaped names.
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
  # a driver with no load (a tree builder's dummy load, an unread input port) has no
  # wire to extract, so only drivers of loaded nets are counted
  set listing [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $listing]} {
    cannot_run "report_parasitic_annotation gave no counts: $listing"
  }
  set missing {}
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      cannot_run "unannotated driver $name is neither a pin nor a port"
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
    lappend missing $name
  }
  puts "unannotated drivers of loaded nets: [llength $missing] (at most $max_unannotated)"
  if {[llength $missing] > $max_unannotated} {
    puts "FAIL flat_timing: [llength $missing] drivers lack parasitics, listed in $work/unannotated.txt"
    set annotation_failed 1
    set stream [open $work/unannotated.txt w]
    puts $stream [join $missing \n]
    close $stream
  }
  set ::clock_tree_built 1
}

# constraints of the mode, as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
if {[catch {source $sdc} message]} {
  cannot_run "$sdc: $message"
}

# the bank's own constraints give the SRAMs, which have a typical view only, 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# slack and worst paths
set failed $annotation_failed
foreach {check side} {setup max hold min} {
  set slack [sta::worst_slack_cmd $side]
  if {$slack > 1e29} {
    cannot_run "no $check path was timed"
  }
  set slack [sta::time_sta_ui $slack]
  puts [format "worst %s slack %s: %.1f ps" $check $label $slack]
  if {$slack < 0} {
    set failed 1
    puts [format "FAIL flat_timing: %s slack %.1f ps in %s" $check $slack $label]
  }
  set stream [open $work/$check.rpt w]
  puts $stream [captured {report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end}]
  puts $stream [captured {report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1}]
  close $stream
  puts [captured {report_checks -path_delay $side -format end -group_path_count 5}]
}
if {$failed} {
  exit 1
}
puts "PASS flat_timing $label"
