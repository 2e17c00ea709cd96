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
# Clock nets route on M6 and M7 (about 12 ohm/um against 20 to 46 on M2 to
# M5) and are estimated on M6. With clocks on M4 to M7, the first routed tree
# read 101 ps of register skew and 376 ps of insertion at SS, against 72 and
# 352 estimated: one level-5 net took 59 ps of wire delay to its far leaf.
set_wire_rc -clock -layer M6

set_routing_layers -signal M2-M7 -clock M6-M7
