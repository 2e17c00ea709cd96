# SHIFT-MODE POWER ESTIMATE
# Power of the routed block while it shifts scan patterns, at the typical
# corner with the shift constraints (scan_clk at 100 MHz through both clock
# trees). No bench covers this mode, so the activity is assumed: every
# register output and every data input toggles in half of the scan_clk
# cycles, as random patterns make it, and OpenSTA carries that activity
# through the logic. The figure is an estimate on that assumption; the
# fakeram models are typical only, so the macro share is an estimate too.
# Inputs: DB (final database) and SPEF (the hand-off parasitics).
source [file dirname [info script]]/../flow/kit.tcl

foreach name {DB SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "FAIL input: $name is not set or does not exist"
    exit 1
  }
}

set_thread_count 4
foreach lib [concat [kit_libs TT {LVT RVT SLVT}] $macro_libs] {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/shift.sdc
set_propagated_clock [all_clocks]

set scan_clock [get_clocks scan_clk]
if {[llength $scan_clock] != 1} {
  puts "FAIL the shift constraints define no scan_clk"
  exit 1
}
set_power_activity -input -activity 0.5 -duty 0.5 -clock $scan_clock
set_power_activity -pins [all_registers -output_pins] -activity 0.5 -duty 0.5 -clock $scan_clock

sta::redirect_string_begin
report_power -digits 4
set report [sta::redirect_string_end]
puts $report

set totals {}
foreach line [split $report \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set totals $group [list $internal $switching $leakage $total]
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $totals $group]} {
    puts "FAIL report_power printed no $group line"
    exit 1
  }
}
lassign [dict get $totals Total] internal switching leakage total
puts [format "SHIFT POWER total %.2f mW (internal %.2f, switching %.2f, leakage %.3f); clock %.2f mW, macros %.2f mW, registers %.2f mW, logic %.2f mW" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
  [expr {[lindex [dict get $totals Clock] 3] * 1e3}] [expr {[lindex [dict get $totals Macro] 3] * 1e3}] \
  [expr {[lindex [dict get $totals Sequential] 3] * 1e3}] [expr {[lindex [dict get $totals Combinational] 3] * 1e3}]]
