source [file dirname [info script]]/kit.tcl

# FUNCTIONAL TIMING AFTER THE ECO
# The shift session repairs hold without the functional setup in view, so
# the stage ends with a func timing of its final parasitics, one corner a
# session. The setup floor is release 1.0's sign-off WNS at SS.
set setup_floor 7.3
set hold_floor 0.0

if {![info exists ::env(CORNER)]} {
  set status 0
  foreach corner {ss ff} {
    if {[catch {exec env CORNER=$corner openroad -no_init -exit [info script] 2>@1} output]} {
      set status 1
    }
    foreach line [split $output \n] {
      if {[regexp {^(ECO CHECK|FAIL|ERROR|Error)} $line]} {
        puts $line
      }
    }
  }
  puts [expr {$status ? "ECO CHECK FAIL" : "ECO CHECK PASS"}]
  exit $status
}

set corner $::env(CORNER)
if {[catch {
  read_db $::env(DB)
  foreach lib [concat [kit_libs [string toupper $corner] {LVT RVT SLVT}] $macro_libs] {
    read_liberty $lib
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M6
  set_thread_count 8
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
} message]} {
  puts "ERROR $corner cannot time the design: $message"
  exit 1
}

puts [format "ECO CHECK %s func setup %.1f ps hold %.1f ps" $corner $setup $hold]
set failed 0
if {$corner eq "ss" && $setup < $setup_floor} {
  puts [format "FAIL %s func setup %.1f ps under %.1f" $corner $setup $setup_floor]
  set failed 1
}
if {$hold < $hold_floor} {
  puts [format "FAIL %s func hold %.1f ps under %.1f" $corner $hold $hold_floor]
  set failed 1
}
if {$corner eq "ff" && $setup < 0} {
  puts [format "FAIL %s func setup %.1f ps" $corner $setup]
  set failed 1
}
exit $failed
