source [file dirname [info script]]/kit.tcl

set top seymouria_dpd
set out $::env(BUILD)/ir
file mkdir $out

read_db $::env(BUILD)/place/$top.odb
set_thread_count 8

# TYPICAL CORNER
define_corners tt
foreach lib [concat [kit_libs TT {LVT RVT SLVT}] $macro_libs] {
  read_liberty -corner tt $lib
}
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_sdc $::env(SDC)
estimate_parasitics -placement

# POWER
# Cells toggle at 10% of the clock with every clock gate open, which is more
# than the iteration's workload. Macros take the power of the requirements in
# place of their Liberty figures.
set_power_activity -global -activity 0.1
set_power_activity -input -activity 0.1
set macro_mw {fakeram_256x64 2.5 fakeram_256x128 4.0 fakeram7_256x32 1.5}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] / 1000.0}] -corner tt
  }
}
report_power -scene tt > $out/power.txt

# STATIC DROP
# The supply enters over the M8 and M9 block pins, as it will from the chip grid.
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply -corner tt
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner tt
# Before the tree is built each clock net hangs on one driver, which then
# carries that net's whole switching power and shows the worst drop of the
# block. The 99.9th percentile over the cell pins is reported beside it.
set summary [open $out/ir.txt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner tt -source_type FULL -voltage_file $out/$net.voltage.csv \
    -error_file $out/$net.errors.txt
  set drops {}
  set readings [open $out/$net.voltage.csv]
  gets $readings
  while {[gets $readings line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    lappend drops [list [expr {$net eq "VDD" ? $supply - $volts : $volts}] [lindex $fields 0]]
  }
  close $readings
  set drops [lsort -real -decreasing -index 0 $drops]
  set worst [lindex $drops 0]
  set percentile [lindex $drops [expr {[llength $drops] / 1000}] 0]
  puts $summary [format "%s_drop_mv %.2f at %s" $net [expr {1000 * [lindex $worst 0]}] [lindex $worst 1]]
  puts $summary [format "%s_drop_pct %.2f" $net [expr {100 * [lindex $worst 0] / $supply}]]
  puts $summary [format "%s_drop_p999_mv %.2f" $net [expr {1000 * $percentile}]]
  puts $summary [format "%s_drop_p999_pct %.2f" $net [expr {100 * $percentile / $supply}]]
}
close $summary
