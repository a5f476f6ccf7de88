# M8 and M9 resistance
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Notch obstructions
# The L-shaped die carries system obstructions over the notch, which the
# stock report deletes along with the routing obstructions and then stops
# (ODB-1111). They are kept.
rename odb::dbObstruction_destroy ::pdi_top_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    ::pdi_top_obstruction_destroy $obstruction
  }
}
