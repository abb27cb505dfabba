# The stock report reads the parasitics for one corner only, which leaves hold at the fast corner
# a few ps off. Each corner reads them again here.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

set ::summary_report 6_final_summary.rpt
source [file join [file dirname [info script]] report_summary.tcl]

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1
