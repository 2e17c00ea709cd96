source [file dirname [info script]]/kit.tcl

set top seymouria_dpd
set out $::env(BUILD)/shift_hold
file mkdir $out

read_db $::env(BUILD)/cts/$top.odb
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN INPUT BUFFERS
# Every switching port needs a buffer at its pin. The stitch stage joins each
# scan_in port straight to its chain's first flop, and only hold repair put a
# buffer on most of them. A first sign-off run found scan_in[5] and
# scan_in[14] still meeting a flop. Each scan_in port without a buffer as its
# only load gets a BUFx2 at the pin.
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set name scan_in_buffer_[incr port_buffers]
  set buffer [odb::dbInst_create $block $port_buffer_master $name]
  set branch [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}
puts "$port_buffers scan_in ports buffered"
detailed_placement
global_connect

# SHIFT MODE
# With the tree built, the port delays count from the mean clock arrival, as
# in sign-off. Without it a trial counted them from the ideal edge and read
# 15,629 false hold misses at the scan enable pins.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TEST MODE CLOCK BALANCE
# In the shift mode scan_clk reaches both trees through their clock muxes.
# On route-4 the cap_clk tree's registers took scan_clk at about 376 ps (SS,
# routed), the core_clk tree's at about 598 ps, and hold repair in this mode
# padded every path from the cap_clk tree into the core_clk tree: the capture
# FIFO entries' outputs, shared by the scan hop and the functional crossing,
# took up to 16 hold buffers, and the functional crossing then missed its
# 900 ps bound by 32.1 ps at SS. The scan_clk input of the cap_clk mux is
# therefore delayed by a chain of buffers beside the mux until the median
# clock arrival of the cap_clk tree's registers is within half a stage of the
# core_clk tree's. The functional mode holds test_mode low, so the chain lies
# on no path of that mode.
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Registers below a clock mux, through the tree's buffers and clock gates.
proc tree_registers {mux} {
  set pins {}
  set frontier [list [[$mux findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          lappend pins [$inst getName]
        } elseif {[regexp {^(BUF|ICG)} $master]} {
          set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $pins
}
# The median late clock arrival at the registers named, from the timer's own
# register clock pins.
proc median_arrival {names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    if {![dict exists $wanted [[$iterm getInst] getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e20} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] < [llength $names] / 2} {
    error "[llength $arrivals] of [llength $names] registers below the mux have a clock arrival"
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
proc mux_of {port} {
  set loads [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "$port should feed exactly its clock mux"
  }
  return [[lindex $loads 0] getInst]
}
# The mux input whose fan-in cone holds the scan_clk port. Synthesis shares
# one AND of test_mode and scan_clk between both muxes, so the chain goes on
# the cap_clk mux's own input pin, below that gate.
proc scan_input {mux} {
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set frontier [list [$iterm getNet]]
    for {set level 0} {$level < 8 && [llength $frontier] > 0} {incr level} {
      set next {}
      foreach net $frontier {
        foreach bterm [$net getBTerms] {
          if {[$bterm getName] eq "scan_clk"} {
            return $iterm
          }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
      set frontier $next
    }
  }
  error "no input of [$mux getName] comes from scan_clk"
}
set core_mux [mux_of core_clk]
set cap_mux [mux_of cap_clk]
set core_pins [tree_registers $core_mux]
set cap_pins [tree_registers $cap_mux]
puts "[llength $core_pins] registers below the core_clk mux, [llength $cap_pins] below the cap_clk mux"
set delay_master [$db findMaster BUFx2_ASAP7_75t_R]
set delay_input [scan_input $cap_mux]
puts "balance chain at [[$delay_input getInst] getName]/[[$delay_input getMTerm] getName]"
lassign [center_of $cap_mux] mux_x mux_y
set stages 0
set stage_max 20
while 1 {
  set core_median [median_arrival $core_pins]
  set cap_median [median_arrival $cap_pins]
  set gap [expr {$core_median - $cap_median}]
  puts [format "test mode balance, %d stages: core_clk tree median %.1f ps, cap_clk tree %.1f ps, gap %.1f ps" \
    $stages $core_median $cap_median $gap]
  if {$stages > 0 && $gap < $stage_delay / 2.0} break
  if {$stages == $stage_max} {
    error "the cap_clk tree is still $gap ps early in the shift mode after $stages stages"
  }
  # One more stage, between the scan_clk branch and the mux input.
  set name scan_clk_balance_[incr stages]
  set stage [odb::dbInst_create $block $delay_master $name]
  set stage_net [odb::dbNet_create $block ${name}_clk]
  set feed [$delay_input getNet]
  $delay_input disconnect
  $delay_input connect $stage_net
  [$stage findITerm A] connect $feed
  [$stage findITerm Y] connect $stage_net
  $stage setLocation $mux_x $mux_y
  $stage setPlacementStatus PLACED
  set delay_input [$stage findITerm A]
  estimate_parasitics -placement
  set stage_delay [expr {$gap - ([median_arrival $core_pins] - [median_arrival $cap_pins])}]
  if {$stage_delay <= 0} {
    error "a balance stage added no delay ($stage_delay ps)"
  }
}
detailed_placement
estimate_parasitics -placement
puts [format "test mode balance: %d stages, gap %.1f ps after legalization" $stages \
  [expr {[median_arrival $core_pins] - [median_arrival $cap_pins]}]]

# SHIFT MODE ELECTRICAL REPAIR
# The functional mode holds scan_en at 0, so no earlier repair saw the scan
# enable tree. On route-4 the top level of that tree, one BUFx12f driving 16
# more across 176 by 120 um, left 8 pins at 322 to 369 ps of slew at SS
# against the limit of 320. The shift mode leaves scan_en free, and the
# design is repaired here with its constraints, with the margins of the
# global-route repair.
repair_design -slew_margin 35 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# SHIFT MODE HOLD
# scan_en is free, so the timer checks hold on the shift hops and on the
# capture paths at scan_clk. The other stages repair in the func mode only,
# and a first sign-off run found 258 shift hold misses at SS, the worst -207
# ps. Hold is repaired here with the shift constraints and placement
# parasitics. Setup has 10 ns in this mode. A margin of 20 ps took 7,511
# buffers in a trial, nearly all for scan hops with 0 to 20 ps of slack, so
# the margin is 5 ps and the last misses after routing are left to the repair
# of the routed database.
puts "BEFORE"
report_worst_slack -min
report_tns -min
source [file dirname [info script]]/hold.tcl
set guard_file $out/func_guard.txt
exec env DB=$::env(BUILD)/cts/$top.odb SDC=$::env(FUNC_SDC) OUT=$guard_file \
  openroad -no_init -exit [file dirname [info script]]/func_guard.tcl >@ stdout 2>@ stderr
# No shift repair runs on global routes, and the ECO's shift session repairs
# the tail on the routed extraction, so the margin stays at 5 ps.
set scan_hold_margin 5
set hold_margin 5
scan_hop_hold $scan_hold_margin {estimate_parasitics -placement}
lane_hold $hold_margin {estimate_parasitics -placement}
set guard [protect_nets [concat [guarded_nets $guard_file] [lane_nets]]]
repair_timing -hold -hold_margin $hold_margin
release_nets $guard
detailed_placement
estimate_parasitics -placement
puts "AFTER"
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators
check_placement -verbose
global_connect

write_db $out/$top.odb
write_verilog $out/$top.v
