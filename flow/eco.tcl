source [file dirname [info script]]/kit.tcl

set top seymouria_dpd
set mode $::env(MODE)
set out [file dirname $::env(OUT)]
file mkdir $out

# A retry after DRT-1231 starts from the database that was written just ahead
# of the detailed route, so that it skips the repair.
set retry [info exists ::env(ECO_RETRY)]
if {$retry} {
  read_db $::env(ECO_RETRY)
} else {
  read_db $::env(IN)
}
source [file dirname [info script]]/setup.tcl
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS AND REPORTS
source [file dirname [info script]]/extract.tcl
proc read_corners {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
proc report_corners {title} {
  foreach corner {ss ff} {
    foreach check {max min} {
      set worst [sta::worst_slack -$check -corner $corner]
      set total [sta::total_negative_slack -$check -corner $corner]
      puts [format "%s %s %s worst %.1f total %.1f" $title $corner $check $worst $total]
    }
  }
}

proc signal_net {net} {
  expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

if {!$retry} {
  # The extraction rewrites every wire it reads and drops the router's
  # patches. The wires kept for the incremental route must stay as the router
  # wrote them, so the input is extracted in a session of its own.
  set ::env(DB) $::env(IN)
  set ::env(SPEF) $out/${mode}_before.spef
  exec openroad -no_init -exit [file dirname [info script]]/spef.tcl >@ stdout 2>@ stderr
  read_corners $out/${mode}_before.spef
  report_corners "ECO $mode BEFORE"

  # SNAPSHOT
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set connections [dict create]
  foreach net [$block getNets] {
    if {[signal_net $net]} {
      dict set connections [$net getName] [net_pins $net]
    }
  }

  # REPAIR
  # The global router must watch every netlist change from here on: a trial
  # without it crashed in the router's callback on the first cell swap.
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
  # The repairs see the nets they change without wire until these are routed.
  # On route-3, margins of 10 ps (setup) and 8 ps (hold) lost 26.7 ps of setup
  # and 6.9 ps of hold through the routing of the changed nets, and setup
  # ended at -12.9 ps (runs/eco_correlation.rst), so 30 and 12 ps are kept.
  # Slew and capacitance are repaired in both modes: the functional mode
  # holds scan_en at 0, so only the shift mode sees the scan enable tree.
  source [file dirname [info script]]/hold.tcl
  set guard {}
  # The func session leaves many paths at its 30 ps setup margin, and one
  # shift repair can add up to 78 ps at SS to a path (two BUFx2 on
  # cfg_out_ready in route-5 and route-8, the first driving the port's wire).
  # The guard therefore keeps every net under 30 + 80 ps of func setup.
  if {$mode eq "shift"} {
    set guard_file $out/func_guard.txt
    exec env DB=$::env(IN) SPEF=$out/${mode}_before.spef SDC=$::env(FUNC_SDC) OUT=$guard_file GUARD=110 \
      openroad -no_init -exit [file dirname [info script]]/func_guard.tcl >@ stdout 2>@ stderr
    set guard [guarded_nets $guard_file]
  }
  if {$mode eq "setup"} {
    # SLEW AND SETUP ON ROUTED PARASITICS
    # The func session repairs nets that have no wires yet. On route-11 its
    # slew repair put BUFx2 cells at the drivers of long nets, the router
    # laid one new net over 159 um where the driver was 55 um from its loads,
    # and func setup ended at -12.9 ps at SS, with two pins over the slew
    # limit. This session only sizes cells and swaps their threshold voltage,
    # on the extracted parasitics of the routed database, so no net changes
    # its pins and the repair sees the wires that sign-off reads.
    # Pins within 10% of the kit's 320 ps limit are taken too, because this
    # extraction and sign-off's differ by a few percent on long nets.
    set_max_transition 288 [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -max_count 10000
    set slew_report [sta::redirect_string_end]
    set_max_transition 320 [current_design]
    set larger {BUFx2 BUFx4 BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx10 BUFx6f BUFx12f BUFx8 BUFx16f}
    foreach line [split $slew_report \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
      set net [get_nets -of_objects [get_pins $pin]]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\w+)$} $master -> size flavor]
          || ![dict exists $larger $size]} {
        puts "ECO setup: $pin over its slew limit, driver $master left as it is"
        continue
      }
      set new_master [dict get $larger $size]$flavor
      replace_cell $cell $new_master
      puts "ECO setup: $pin over its slew limit, driver [get_full_name $cell] $master to $new_master"
    }
    repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffering \
      -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  } else {
    repair_design -slew_margin 35 -cap_margin 20
    if {$mode eq "func"} {
      repair_timing -setup -setup_margin 30 -repair_tns 100
    }

    # The guard holds for hold repair only. On route-8 it also kept the shift
    # session's slew repair off a net that the func session had buffered, and
    # sign-off read 541 ps of slew at SS there.
    set guard [protect_nets $guard]

    # The final stage swaps every cell of the lane paths to SLVT. The swap is
    # made here ahead of the hold repair, so that both sessions time the lanes
    # as they are signed off, and lane cells added here are SLVT too. On
    # route-8 the swap after the ECO took cap_lane1_valid 0.6 ps under hold at
    # SS in the shift mode.
    source [file dirname [info script]]/lane_walk.tcl
    lane_walk $block
    set scan_hold_margin 12
    set hold_margin 12
    scan_hop_hold $scan_hold_margin {} 1
    lane_hold $hold_margin {} 1 BUFx2_ASAP7_75t_SL
    set lane_guard [protect_nets [lane_nets]]
    repair_timing -hold -hold_margin $hold_margin -setup_margin 10
    release_nets [concat $guard $lane_guard]
  }

  # LEGALIZATION
  # Only new and resized cells may move. Every other cell is locked for the
  # detailed placer and released after it.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # CHANGED NETS
  # A net loses its wires when one of its cells is new, resized or moved, and
  # also when its pins changed while every cell on it stayed as it was. Pin
  # swaps, removed buffers, clones and split loads do that, and a net left
  # with its old wires then fails the router's connectivity check.
  set changed_cells 0
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [signal_net $net]} {
        dict set changed [$net getName] $net
      }
    }
  }
  set rewired 0
  foreach net [$block getNets] {
    if {![signal_net $net] || [dict exists $changed [$net getName]]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
      dict set changed $name $net
      incr rewired
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO $mode: $changed_cells cells new, resized or moved; [dict size $changed] nets to route, $rewired of them only rewired"
  report_corners "ECO $mode REPAIRED"
  global_route -end_incremental -allow_congestion -congestion_report_file $out/eco_${mode}_incremental.rpt

  # The database is kept as it stands before the detailed route, for a retry.
  write_db $out/${mode}_unrouted.odb
} else {
  # RETRY
  foreach name $::env(ECO_NETS) {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO $mode: retry with the wires of [llength $::env(ECO_NETS)] more nets taken off"
}

# DETAILED ROUTE
# Nets that kept their wires count as routed, so the router lays new wires
# only for the nets without them and leaves the rest unless a marker needs
# them. It can stop with DRT-1231 (a pin without access point) on a net whose
# wires were kept. The wires of those nets are then taken off too, and a new
# session routes again from the database written above.
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set route_log $out/eco_${mode}_droute_$attempt.log
utl::teeFileBegin $route_log
set failed [catch {detailed_route -output_drc $out/eco_${mode}_drc.rpt -verbose 1} message]
utl::teeFileEnd
if {$failed} {
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  set nets [expr {[info exists ::env(ECO_NETS)] ? $::env(ECO_NETS) : {}}]
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {[llength $nets] == 0 || $attempt >= 3} {
    puts "ECO $mode: detailed route failed: $message"
    exit 1
  }
  set ::env(ECO_RETRY) $out/${mode}_unrouted.odb
  set ::env(ECO_NETS) [lsort -unique $nets]
  set ::env(ECO_ATTEMPT) [expr {$attempt + 1}]
  puts "ECO $mode: DRT-1231 on [llength $::env(ECO_NETS)] nets, routing again"
  exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr
  exit 0
}
check_antennas -report_file $out/eco_${mode}_antenna.rpt
global_connect

# The database is written before the extraction, which drops the router's
# patches: a trial that wrote it after lost six M2 shapes from its GDS.
write_db $::env(OUT)

extract_to_spef $out/$mode.spef
read_corners $out/$mode.spef
report_corners "ECO $mode AFTER"
