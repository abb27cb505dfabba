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

# M9 straps of each rail every 10.8 um, so that no point of a bank's M6 straps lies more
# than 5.4 um from a via stack of either rail. VDD stands half a pitch from VSS, so that the
# pattern mirrored about any vertical line is a shift of itself and a second core in MY
# lands on the same bump array. The offset puts the straps' centres at VSS 5.008 and VDD
# 10.408 um: on a multiple of 0.008 um, a core in MY can meet the chip's M7 tracks and its
# bump columns at once, and at these values it does so abutting a core in R0 (0.016 um
# apart), where other offsets leave a gap of up to 129.6 um.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 3.982
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The default via arrays break the deck's cut spacing on V6 and V8, hence the cut pitch.
# A full array also leaves a landing pad on each layer between as large as the crossing,
# wider than the deck's 640 nm on M6 and M7, so the arrays are cut to four rows here and to
# three columns in the banks' stacks.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Banks: their M6 supply straps meet the M9 straps above them, so M7 stays free for signals.
# The top grid's M8 stops at the banks, so over a bank each M9 strap was fed only through
# the bank's own M6: the bump columns that lie over a channel reached nothing, and the
# banks furthest along the north arm dropped most (run 5b: 22.8 mV at bank 7, against 3.6
# mV at bank 3). Each bank's grid therefore has M8 straps of its own, joined to every M9
# strap, laid in the gaps between the bank's M6 supply pairs so that the M6 to M9 stacks
# pass between them. The gaps lie differently in R0 and MX, so each orientation has its
# own grid, with the offset taken from the bank's supply pins.
proc pdn_um {value} { return [ord::dbu_to_microns $value] }

# centre of a gap between two M6 supply pairs, from the instance's lower edge, and the
# pitch of the pairs
proc bank_m8_offset {inst} {
  set bbox [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    utl::error FLW 723 "[$inst getName] stands in $orient; the bank grids know R0 and MX"
  }
  set edges {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        if {$orient eq "R0"} {
          lappend edges [list [pdn_um [expr {[$bbox yMin] + [$box yMin]}]] [pdn_um [expr {[$bbox yMin] + [$box yMax]}]]]
        } else {
          lappend edges [list [pdn_um [expr {[$bbox yMax] - [$box yMax]}]] [pdn_um [expr {[$bbox yMax] - [$box yMin]}]]]
        }
      }
    }
  }
  set edges [lsort -unique -real -index 0 $edges]
  if {[llength $edges] < 4} {
    utl::error FLW 721 "[$inst getName] has [llength $edges] M6 supply straps"
  }
  # straps alternate VSS and VDD in pairs; the pair pitch is the distance between the first
  # strap and the third
  set pitch [expr {[lindex $edges 2 0] - [lindex $edges 0 0]}]
  set gap_centre [expr {([lindex $edges 1 1] + [lindex $edges 2 0]) / 2.0}]
  set offset [expr {fmod($gap_centre - [pdn_um [$bbox yMin]], $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [list [format %.3f $offset] [format %.3f $pitch]]
}

set bank_groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cqm_bank"} {
    dict lappend bank_groups [$inst getOrient] $inst
  }
}
dict for {orient insts} $bank_groups {
  set names [lmap inst $insts {$inst getName}]
  lassign [bank_m8_offset [lindex $insts 0]] offset pitch
  foreach inst [lrange $insts 1 end] {
    if {abs([lindex [bank_m8_offset $inst] 0] - $offset) > 0.001} {
      utl::error FLW 722 "[$inst getName] has its supply gaps elsewhere than [lindex $names 0]"
    }
  }
  utl::report "bank grid $orient: [join $names {, }]; M8 straps at $offset um from the lower edge, pairs every $pitch um"
  define_pdn_grid -name bank_$orient -voltage_domains CORE -macro -instances $names -halo {0 0 0 0}
  add_pdn_stripe -grid bank_$orient -layer M8 -width 1.6 -spacing [expr {$pitch - 1.6}] \
    -pitch [expr {2 * $pitch}] -offset $offset
  add_pdn_connect -grid bank_$orient -layers {M6 M9} -cut_pitch 0.114 -max_columns 3
  add_pdn_connect -grid bank_$orient -layers {M8 M9} -cut_pitch 0.114
}
