source [file dirname [info script]]/kit.tcl

set_thread_count 8

# CORNERS
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [kit_libs [string toupper $corner] {LVT RVT SLVT}] {
    read_liberty -corner $corner $lib
  }
  # The fakeram views are typical only. Both corners read them, and the mode
  # constraints derate them by 10% each way.
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

set_dont_use $dont_use

# PARASITICS
source $platform/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# Clock nets are estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um mix.
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M7 -clock M4-M7
