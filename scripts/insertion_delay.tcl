# exit 0: every group measured at both corners; 1: a group without clock pins, a clock pin
# without arrival, unannotated drivers or a missing input
proc fail {message} {
  puts "FAIL insertion_delay: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set step [setting INSERTION_STEP]
set work [setting INSERTION_WORK]
file mkdir $work

set groups {
  credit_in "Credit lane input registers (crd_valid, crd_data)"
  credit_ready "crd_ready registers and reset stages"
  egress "Egress registers (msg_valid, msg_data) and reset stages"
  register_in "Register port inputs (reg_clk)"
  register_out "Register port outputs (reg_clk)"
  clk_registers "Every clk register of the top"
  reg_clk_registers "Every reg_clk register of the top"
}
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set fields {clock_pins early_min early_max early_mean late_min late_max late_mean}

# report of both sessions
if {$step eq "report"} {
  set measured {}
  foreach corner {slow fast} {
    set path $work/$corner.dict
    if {![file readable $path]} {
      fail "$path is missing, so the $corner session did not finish"
    }
    set stream [open $path]
    set session [read $stream]
    close $stream
    if {[catch {dict size $session}] || ![dict exists $session rows]} {
      fail "$path is no result of a session"
    }
    dict set measured $corner $session
  }

  proc value {measured corner group field} {
    if {![dict exists $measured $corner rows $group $field]} {
      fail "$group has no $field at the $corner corner"
    }
    set value [dict get $measured $corner rows $group $field]
    if {![string is double -strict $value]} {
      fail "$group has $field '$value' at the $corner corner"
    }
    return $value
  }

  proc spread {measured corner group side} {
    return [format "%.1f to %.1f (%.1f)" [value $measured $corner $group ${side}_min] \
      [value $measured $corner $group ${side}_max] [value $measured $corner $group ${side}_mean]]
  }

  set lines {}
  set estimate 0
  foreach corner {slow fast} {
    set session [dict get $measured $corner]
    if {[dict get $session parasitics] eq "estimate"} {
      set estimate 1
    }
    lappend lines [format "%s session: %s with %s" [dict get {slow SS fast FF} $corner] \
      [dict get $session odb] [dict get $session parasitics_source]]
    lappend lines [format "  bank view %s, clock tree path %.1f to %.1f ps (rise)" [dict get $session bank_lib] \
      [dict get $session tree_path_min] [dict get $session tree_path_max]]
    if {[dict get $session parasitics] eq "extracted"} {
      lappend lines "  unannotated drivers of loaded nets: [dict get $session unannotated]\
        (at most [dict get $session max_unannotated])"
    }
  }
  set title "Clock insertion delay of cqm_top"
  if {$estimate} {
    set title "$title, ESTIMATE (placement parasitics, no extraction)"
  }
  set lines [linsert $lines 0 $title "" "OpenROAD [ord::openroad_version], func constraints with their derate\
    and scan_en at 0, both clocks propagated" ""]
  lappend lines ""

  lappend lines "Clock arrival at the top's registers, min to max (mean)" ""
  set format "%-56s  %10s  %-24s  %-24s  %-24s  %-24s"
  lappend lines [format $format Sinks "Clock pins" "SS early (ps)" "SS late (ps)" "FF early (ps)" "FF late (ps)"]
  foreach {group label} $groups {
    set count [value $measured slow $group clock_pins]
    if {$count != [value $measured fast $group clock_pins]} {
      fail "$group has $count clock pins at SS and [value $measured fast $group clock_pins] at FF"
    }
    lappend lines [format $format $label [format %.0f $count] [spread $measured slow $group early] \
      [spread $measured slow $group late] [spread $measured fast $group early] [spread $measured fast $group late]]
  }
  lappend lines ""

  lappend lines "Clock arrival at the bank pins and, as an estimate, at the bank's flip-flops" ""
  set format "%-12s  %-20s  %-20s  %-24s  %-24s"
  lappend lines [format $format Pin "SS early, late (ps)" "FF early, late (ps)" \
    "Flip-flops, SS late (ps)" "Flip-flops, FF early (ps)"]
  foreach bank $banks {
    set pin $bank/clk
    set flops "$bank flip-flops"
    lappend lines [format $format $pin \
      [format "%.1f, %.1f" [value $measured slow $pin early_min] [value $measured slow $pin late_max]] \
      [format "%.1f, %.1f" [value $measured fast $pin early_min] [value $measured fast $pin late_max]] \
      [format "%.1f to %.1f" [value $measured slow $flops late_min] [value $measured slow $flops late_max]] \
      [format "%.1f to %.1f" [value $measured fast $flops early_min] [value $measured fast $flops early_max]]]
  }
  lappend lines ""

  set group clk_port_registers_no_derate
  lappend lines [format "Late mean at SS without the derate over the %.0f clk port registers: %.1f ps" \
    [value $measured slow $group clock_pins] [value $measured slow $group late_mean]]

  set stream [open $work/insertion_delay.csv w]
  puts $stream [join [concat corner group clock_pins [lmap field [lrange $fields 1 end] {string cat $field _ps}] parasitics] ,]
  foreach corner {slow fast} {
    set session [dict get $measured $corner]
    dict for {group row} [dict get $session rows] {
      set values {}
      foreach field $fields {
        if {[dict exists $row $field]} {
          lappend values [dict get $row $field]
        } else {
          lappend values ""
        }
      }
      puts $stream [join [concat $corner [list $group] $values [dict get $session parasitics]] ,]
    }
  }
  close $stream

  set pass [format "PASS insertion_delay: %d groups and %d bank pins at SS and FF" \
    [expr {[llength $groups] / 2}] [llength $banks]]
  if {$estimate} {
    set pass "$pass, ESTIMATE"
  }
  lappend lines "" $pass
  set stream [open $work/insertion_delay.rpt w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
  exit 0
}

# one session a corner
if {![dict exists {slow SS fast FF} $step]} {
  fail "INSERTION_STEP is $step, neither slow, fast nor report"
}
set odb [setting INSERTION_ODB]
set bank_lib [setting INSERTION_BANK_LIB]
set sdc [setting INSERTION_SDC constraints/cqm_top.func.sdc]
set estimate [setting INSERTION_ESTIMATE 0]
set max_unannotated [setting INSERTION_MAX_UNANNOTATED 10]
set inputs [list $odb $bank_lib $sdc]
if {!$estimate} {
  set spef [setting INSERTION_SPEF]
  lappend inputs $spef
}

# kit Liberty of the corner: LVT, RVT and SLVT cells
set tag [dict get {slow SS fast FF} $step]
set library [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set libs {}
foreach flavor {LVT RVT SLVT} {
  foreach name [list AO_${flavor}_${tag}_nldm_211120.lib.gz INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
                  OA_${flavor}_${tag}_nldm_211120.lib.gz SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz \
                  SEQ_${flavor}_${tag}_nldm_220123.lib] {
    lappend libs $library/asap7sc7p5t_$name
  }
}
foreach path [concat $inputs $libs] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}
puts "insertion_delay $tag session on $odb"

# clock tree path of the bank's view, rise, as written by write_timing_model
set stream [open $bank_lib]
set liberty [read $stream]
close $stream
if {![regexp {time_unit\s*:\s*"?1ps"?} $liberty]} {
  fail "$bank_lib is not in ps"
}
if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $liberty found]} {
  fail "$bank_lib has no clk pin"
}
set clock_pin [string range $liberty [lindex $found 1] end]
if {[regexp -indices {\spin\s*\(} $clock_pin found]} {
  set clock_pin [string range $clock_pin 0 [lindex $found 0]]
}
foreach arc [lrange [split [regsub -all {timing\s*\(\s*\)} $clock_pin \x01] \x01] 1 end] {
  if {[regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path"?} $arc -> kind]
      && [regexp {cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^",]+)"\s*\)} $arc -> value]} {
    set tree_path($kind) [string trim $value]
  }
}
foreach kind {min max} {
  if {![info exists tree_path($kind)] || ![string is double -strict $tree_path($kind)]} {
    fail "$bank_lib has no scalar rise ${kind}_clock_tree_path on clk"
  }
}

# design
suppress_message STA 1212
foreach path $libs {
  read_liberty $path
}
read_liberty $bank_lib
read_db $odb
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}

# parasitics
set unannotated {}
if {$estimate} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimate
  set parasitics_source "placement parasitics (ESTIMATE)"
} else {
  read_spef $spef
  set parasitics extracted
  set parasitics_source $spef

  # a driver with no load (a tree builder's dummy load, an unread input port) has no
  # wire to extract, so only drivers of loaded nets are counted
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $listing]} {
    fail "report_parasitic_annotation gave no counts: $listing"
  }
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      fail "unannotated driver $name is neither a pin nor a port"
    }
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
    lappend unannotated $name
  }
  puts "unannotated drivers of loaded nets: [llength $unannotated] (at most $max_unannotated)"
  if {[llength $unannotated] > $max_unannotated} {
    set stream [open $work/unannotated_$step.txt w]
    puts $stream [join $unannotated \n]
    close $stream
    fail "[llength $unannotated] drivers lack parasitics, listed in $work/unannotated_$step.txt"
  }
}

# functional constraints as sign-off reads them, on the built tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
if {[catch {source $sdc} message]} {
  fail "$sdc: $message"
}
set_propagated_clock [all_clocks]

set stream [open $work/clock_latency_$step.rpt w]
sta::redirect_string_begin
report_clock_latency
set latency [sta::redirect_string_end]
puts $stream $latency
close $stream
puts $latency

# register clock pins by instance, banks left out
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  if {[get_property $instance ref_name] in $macros} continue
  dict lappend register_clocks [get_full_name $instance] $pin
}

proc clock_pins_of {pins} {
  set found {}
  foreach pin $pins {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::register_clocks $instance]} {
      foreach clock_pin [dict get $::register_clocks $instance] {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return $found
}

proc domain_pins {clock} {
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[dict exists $::register_clocks [get_full_name [get_cells -of_objects $pin]]]} {
      dict set found [get_full_name $pin] $pin
    }
  }
  return $found
}

# Ports are picked by bus name in Tcl, because get_ports stops on a bus pattern such as
# crd_data[*] that names no bus of the design.
proc ports_of {buses} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    regexp {^(.*?)(\[\d+\])?$} [get_full_name $port] -> bus
    if {$bus in $buses} {
      lappend ports $port
    }
  }
  if {[llength $ports] == 0} {
    fail "no port of $buses"
  }
  return $ports
}

proc first_registers {buses} {
  return [clock_pins_of [get_fanout -from [ports_of $buses] -endpoints_only -flat]]
}

proc last_registers {buses} {
  return [clock_pins_of [get_fanin -to [ports_of $buses] -startpoints_only -flat]]
}

set members [dict create \
  credit_in [first_registers {crd_valid crd_data}] \
  credit_ready [last_registers crd_ready] \
  egress [last_registers {msg_valid msg_data}] \
  register_in [first_registers {reg_req reg_wr reg_addr reg_wdata}] \
  register_out [last_registers {reg_ack reg_rdata}] \
  clk_registers [domain_pins clk] \
  reg_clk_registers [domain_pins reg_clk]]
set stream [open $work/clock_pins_$step.txt w]
dict for {group pins} $members {
  foreach name [lsort [dict keys $pins]] {
    puts $stream "$group $name"
  }
}
close $stream
dict for {group pins} $members {
  if {[dict size $pins] == 0} {
    fail "$group has no clock pin"
  }
}

# early and late rise arrival over a set of clock pins
proc arrivals {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max]
        || abs($min) > 1e9 || abs($max) > 1e9} {
      fail "[get_full_name $pin] has no clock arrival (early '$min', late '$max')"
    }
    lappend early $min
    lappend late $max
  }
  set count [llength $pins]
  return [dict create clock_pins $count \
    early_min [format %.2f [tcl::mathfunc::min {*}$early]] \
    early_max [format %.2f [tcl::mathfunc::max {*}$early]] \
    early_mean [format %.2f [expr {[tcl::mathop::+ {*}$early] / $count}]] \
    late_min [format %.2f [tcl::mathfunc::min {*}$late]] \
    late_max [format %.2f [tcl::mathfunc::max {*}$late]] \
    late_mean [format %.2f [expr {[tcl::mathop::+ {*}$late] / $count}]]]
}

set rows {}
dict for {group pins} $members {
  dict set rows $group [arrivals [dict values $pins]]
}

# bank pins, and the flip-flops behind them through the view's clock tree path
foreach bank $banks {
  set pin [get_pins -quiet $bank/clk]
  if {$pin eq ""} {
    fail "$bank/clk has no clock pin"
  }
  set arrival [arrivals $pin]
  dict set rows $bank/clk $arrival
  set early [dict get $arrival early_min]
  set late [dict get $arrival late_max]
  dict set rows "$bank flip-flops" [dict create \
    early_min [format %.2f [expr {$early + $tree_path(min)}]] \
    early_max [format %.2f [expr {$early + $tree_path(max)}]] \
    late_min [format %.2f [expr {$late + $tree_path(min)}]] \
    late_max [format %.2f [expr {$late + $tree_path(max)}]]]
}

# The clk port registers are measured once more with the derate set back to 1, for a
# comparison with the mean arrival that the sign-off's clocks check reads.
set port_pins [dict merge [dict get $members credit_in] [dict get $members credit_ready] [dict get $members egress]]
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
}
dict set rows clk_port_registers_no_derate [arrivals [dict values $port_pins]]

foreach group [concat [dict keys $groups] clk_port_registers_no_derate] {
  set row [dict get $rows $group]
  puts [format "%-28s %5d pins  early %8.1f to %8.1f (%8.1f)  late %8.1f to %8.1f (%8.1f)" $group \
    [dict get $row clock_pins] [dict get $row early_min] [dict get $row early_max] [dict get $row early_mean] \
    [dict get $row late_min] [dict get $row late_max] [dict get $row late_mean]]
}

set stream [open $work/$step.dict w]
puts $stream [dict create odb $odb bank_lib $bank_lib parasitics $parasitics parasitics_source $parasitics_source \
  unannotated [llength $unannotated] max_unannotated $max_unannotated \
  tree_path_min $tree_path(min) tree_path_max $tree_path(max) rows $rows]
close $stream
puts "insertion_delay $tag session done"
