add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: rails on M1 and M2, M5 straps where there are rows, M8 and M9 over the whole L
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5

# the egress channel lies between two straps of the regular pitch, so it gets a pair of
# its own at its middle
set block [ord::get_db_block]
set spine_foot 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cqm_bank" && [$inst getOrient] eq "R0"} {
    set spine_foot [expr {max($spine_foot, [[$inst getBBox] yMax])}]
  }
}
set egress_x0 0
set egress_x1 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $spine_foot} continue
  set egress_x0 [$box xMin]
  set egress_x1 [$box xMax]
}
if {!$egress_x1} {
  error "no egress rows"
}
set egress_middle [ord::dbu_to_microns [expr {($egress_x0 + $egress_x1) / 2}]]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -number_of_straps 1 \
  -offset [expr {$egress_middle - 0.096 - [ord::dbu_to_microns [[$block getCoreArea] xMin]]}]

# M9 at half the M8 pitch, so that no point of a bank's M6 straps lies more than 5.4 um
# from a via stack of either rail
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The default via arrays break the deck's cut spacing on V6 and V8, hence the cut pitch.
# A full array also leaves a landing pad on each layer between as large as the crossing,
# wider than the deck's 640 nm on M6 and M7, so the arrays are cut to four rows here and to
# three columns in the banks' stacks.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks: their M6 supply straps meet the M9 straps above them, so M7 stays free for signals
define_pdn_grid -name bank -voltage_domains CORE -macro -cells cqm_bank -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M6 M9} -cut_pitch 0.114 -max_columns 3
