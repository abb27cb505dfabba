# Exit 1 on a missing file or an error here; make greps the log for every warning.
set handoff [file normalize $::env(READ_HANDOFF)]
set level $::env(READ_LEVEL)
set sdc [file normalize $::env(READ_SDC)]
set kit $::env(FLOW_HOME)/platforms/asap7

proc stop {message} {
  puts "Error: read check: $message"
  exit 1
}

# the top's own abstract and timing models, as the chip reads them in place of the top
if {$level eq "top_views"} {
  set views [lmap corner {slow typ fast} {string cat $handoff/top_views/cqm_top_$corner.lib}]
  foreach path [list $handoff/top_views/cqm_top.lef {*}$views] {
    if {![file isfile $path]} {
      stop "$path is missing"
    }
  }
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  read_lef $handoff/top_views/cqm_top.lef
  define_corners slow typ fast
  foreach corner {slow typ fast} path $views {
    read_liberty -corner $corner $path
  }
  puts "read check: top_views read"
  exit 0
}

# the hand-off's files of the level
set netlist $handoff/netlist/$level.timing.v
set spef $handoff/spef/$level.all_corners.spef
set views {}
set lefs {}
set corners {slow typ fast}
if {$level eq "cqm_top"} {
  foreach corner $corners {
    dict set views $corner $handoff/bank_views/cqm_bank_$corner.lib
  }
  lappend lefs $handoff/bank_views/cqm_bank.lef
}
foreach path [list $netlist $spef $sdc {*}$lefs {*}[dict values $views]] {
  if {![file isfile $path]} {
    stop "$path is missing"
  }
}

# The kit's own Liberty reads with two warnings, which are left out of the count: output pins
# with timing groups (STA-1212), and four RVT cells whose FF view has arcs that the SS view
# lacks (STA-1111, only with several corners loaded). Both are back on for the hand-off's views.
suppress_message STA 1212
suppress_message STA 1111
define_corners {*}$corners
foreach {corner tag} {slow SS typ TT fast FF} {
  foreach flavor {LVT RVT SLVT} {
    foreach name [list AO_${flavor}_${tag}_nldm_211120.lib.gz INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
                    OA_${flavor}_${tag}_nldm_211120.lib.gz SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz \
                    SEQ_${flavor}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_$name
    }
  }
  # the SRAMs' one typical view serves every corner, and the timer notes that it has read
  # the library before (STA-1140)
  if {$level eq "cqm_bank"} {
    suppress_message STA 1140
    read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $kit/lib/NLDM/fakeram7_256x34.lib
    unsuppress_message STA 1140
  }
}
unsuppress_message STA 1212
unsuppress_message STA 1111
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef} {
  read_lef $kit/lef/$name
}
if {$level eq "cqm_bank"} {
  read_lef $kit/lef/fakeram_256x64.lef
  read_lef $kit/lef/fakeram7_256x34.lef
}

# the hand-off
foreach path $lefs {
  read_lef $path
}
dict for {corner path} $views {
  read_liberty -corner $corner $path
}
read_verilog $netlist
link_design $level
foreach corner $corners {
  read_spef -corner $corner $spef
}

# An SDC that sources a file from elsewhere, such as the sign-off's helper, leaves the
# chip team with a file that it does not have.
rename ::source ::read_check_source
proc ::source {args} {
  set path [file normalize [lindex $args end]]
  if {![string match $::handoff/* $path]} {
    stop "$::sdc sources [lindex $args end], which lies outside the hand-off"
  }
  uplevel 1 [list ::read_check_source {*}$args]
}
if {[catch {uplevel #0 [list ::read_check_source $sdc]} message]} {
  stop "$sdc: $message"
}

# every constraint is used once the paths are timed
report_worst_slack -max
report_worst_slack -min
report_parasitic_annotation
puts "read check: $level with [file tail $sdc] read"
