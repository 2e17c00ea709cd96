source [file dirname [info script]]/kit.tcl

set top seymouria_dpd
set out $::env(BUILD)/final
file mkdir $out

read_db $::env(BUILD)/eco/$top.odb
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

# CAPTURE LANE DATA PATHS
# The capture report of route-5 read lane 0 at 41.3 ps of data-to-clock
# spread at SS against the limit of 40: the rising-edge flops of bits 3 and
# 5 and of the valid sit behind one more RVT hold buffer after the lane
# gate than bit 1 does (the other bits were not traced). On the routed route-5 database those flops kept 44 to
# 59 ps of hold slack in the shift mode at FF. Every buffer between a lane
# gate and its capture flops is therefore swapped to its SLVT twin, which
# has the same footprint and pins, so the routes stay as they are. A session
# on route-5 read lane 0 at 27 ps of rising-edge spread at SS with three of
# them swapped, and their shift hold at FF 4 ps lower.
set db [ord::get_db]
set lane_swaps 0
foreach bterm [$block getBTerms] {
  if {![string match cap_lane* [$bterm getName]]} continue
  # From the pin through its buffers to the lane gate (the first cell that
  # is not a buffer), then from the gate's output through buffers to the
  # capture flops.
  set net [$bterm getNet]
  set gate ""
  for {set hops 0} {$hops < 10 && $gate eq ""} {incr hops} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      } else {
        set gate $inst
      }
    }
    if {$gate eq ""} {
      if {$next eq ""} break
      set net $next
    }
  }
  if {$gate eq "" || ![string match AND3* [[$gate getMaster] getName]]} {
    error "no lane gate found behind [$bterm getName]"
  }
  set frontier [list [[$gate findITerm Y] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^BUF} $master]} continue
        if {[regsub {_(R|L)$} $master {_SL} twin] && [$db findMaster $twin] ne "NULL"} {
          $inst swapMaster [$db findMaster $twin]
          incr lane_swaps
        }
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set frontier $next
  }
}
puts "$lane_swaps buffers behind the capture lane gates swapped to SLVT"

# CONFIGURATION PORT PATH
# The shift session of the ECO repairs hold with the shift constraints and
# cannot see the functional setup. On route-5 it put two RVT hold buffers
# on cfg_out_ready, ahead of and behind its input buffer, and sign-off read
# setup at SS from cfg_out_ready to cfg_out_valid at -23.6 ps. These two and
# the input buffer and repair buffer of that path are swapped to their SLVT
# twins (same footprints, routes kept). A session on route-5b read that path
# 43.3 ps faster at SS, and its hold at FF 12.2 ps lower in the func mode
# (65.7 ps left) and 12.3 ps lower in the shift mode (46.8 ps left); the worst
# hold of either mode did not move.
foreach name {hold28455 hold28456 input123 place18906} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
    error "$name is not a buffer of this layout"
  }
  if {[regsub {_(R|L)$} [[$inst getMaster] getName] {_SL} twin]} {
    $inst swapMaster [$db findMaster $twin]
  }
  puts "port path buffer $name is [[$inst getMaster] getName]"
}

# FILL
# Decap and filler cells close the rows after routing. They have no signal
# pins, so the routing stays as it is. The filler placer wants fill of each
# threshold implant that the rows hold, so every flavour is offered.
set fill_masters {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
