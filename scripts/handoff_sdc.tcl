foreach name {SDC_SOURCE SDC_MODE SDC_ODB SDC_SPEF SDC_RESOLVED SDC_LIBS_SLOW SDC_LIBS_TYPICAL SDC_LIBS_FAST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 2
  }
}

# every corner in one session, so that each chosen register is nearest the mean at all three
set corners {slow typical fast}
define_corners {*}$corners
suppress_message STA 1212
foreach corner $corners {
  foreach file $::env(SDC_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(SDC_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SDC_SPEF)] 1]
foreach corner $corners {
  read_spef -corner $corner $::env(SDC_SPEF)
}
sta::set_path_divider /

# The SDC defines at_mean_arrival itself when it sources the sign-off's helper, which drops
# any trace on an earlier proc. The trace is laid again after each source, before the
# first call.
set ::resolved {}
proc record_answer {command code result operation} {
  if {$code != 0} {
    return
  }
  lassign $result clock_flag clock reference_flag pin
  if {$reference_flag ne "-reference_pin"} {
    lappend ::resolved [list $clock ""]
  } else {
    lappend ::resolved [list $clock [get_full_name $pin]]
  }
}
proc watch_answers {command code result operation} {
  if {[info commands ::at_mean_arrival] ne "" && [trace info execution ::at_mean_arrival] eq ""} {
    trace add execution ::at_mean_arrival leave record_answer
  }
}
trace add execution source leave watch_answers

# sign-off's settings for the mode: the variables in both places, and a built tree
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SDC_MODE)
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
if {[catch {source $::env(SDC_SOURCE)} message]} {
  puts "Error: $::env(SDC_SOURCE): $message"
  exit 1
}

set stream [open $::env(SDC_RESOLVED) w]
foreach answer $::resolved {
  puts $stream [join $answer " "]
}
close $stream
foreach answer $::resolved {
  puts "at_mean_arrival [lindex $answer 0]: [lindex $answer 1]"
}
