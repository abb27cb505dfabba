# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final
# report (PSM-0021). They take the sheet resistance of the extraction rules here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# The stock step deletes every obstruction before writing the DEF, and stops on the
# notch's, which the polygon floorplan owns (ODB-1111). Those are kept.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
  if {[$obstruction isSystemReserved]} return
  odb::dbObstruction_destroy_any $obstruction
}
