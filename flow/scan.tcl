source [file dirname [info script]]/kit.tcl

set top seymouria_dpd
set out $::env(BUILD)/scan
file mkdir $out

read_db $::env(BUILD)/floorplan/$top.odb
source [file dirname [info script]]/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# SCAN FLOPS
# odb cannot swap masters whose pins differ, so each flop is rebuilt under its
# own name. SI takes the flop's own QN until the chains are stitched, which
# keeps a 10,000-load tie net out of placement and repair.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QN} $master_name {SDF\1} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "$master_name has no scan twin $twin_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net eq "NULL" && $pin eq "QN"} {
      set net [odb::dbNet_create $block ${name}_qn]
    }
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain] > 0} {
  error "flops without scan: [lrange $plain 0 9]"
}

# The chains are stitched by location after placement.
set chain_count 16
set report [open $out/scan.txt w]
puts $report "scan_flops $swapped"
puts $report "chains $chain_count"
puts $report "flops_per_chain [expr {($swapped + $chain_count - 1) / $chain_count}]"
close $report
puts "SCAN swapped $swapped flops"

write_db $out/$top.odb
