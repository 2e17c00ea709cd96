source [file dirname [info script]]/kit.tcl

# FUNCTIONAL SETUP GUARD
# Lists the nets whose driver has less than GUARD ps of func setup slack at
# SS, on the database and parasitics that a shift session is about to repair.
set guard [expr {[info exists ::env(GUARD)] ? $::env(GUARD) : 30.0}]

read_db $::env(DB)
define_corners ss
foreach lib [concat [kit_libs SS {LVT RVT SLVT}] $macro_libs] {
  read_liberty -corner ss $lib
}
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M6
set_thread_count 8
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set worst [sta::worst_slack -max]
set names {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack >= $guard} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend names [$net getName]
  }
}
foreach port [get_ports -filter "direction == input" *] {
  set slack [get_property $port slack_max]
  if {$slack eq "" || $slack >= $guard} continue
  lappend names [get_full_name $port]
}
set names [lsort -unique $names]
set channel [open $::env(OUT) w]
puts $channel "func setup guard"
foreach name $names {
  puts $channel $name
}
close $channel
puts [format "FUNC GUARD %d nets under %.1f ps of func setup at SS, worst %.1f ps" [llength $names] $guard $worst]
