# the placed bank with every RVT cell made SLVT, which takes SLVT to about three quarters
read_db $::env(VT_SOURCE_ODB)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_SL name]} continue
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL"} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "$swapped RVT cells made SLVT"
write_db $::env(VT_SPOILT_ODB)
