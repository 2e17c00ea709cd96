# HOLD REPAIR BY CLASS OF PATH
# Sourced by the stages that repair hold. repair_timing -hold takes one cell
# for every path, chosen by delay per area, so the classes that want another
# cell are repaired here first and kept out of its reach.

# Scan hops: a delay cell in front of the scan input. The scan inputs have
# hundreds of ps of setup in both modes, and one HB4xp67 in RVT holds about
# three BUFx2 of delay (43.4 against 13.7 ps at FF, 89.5 against 27.7 ps at
# SS, 1.5 fF load) for 1.4 times the area. The delay figures size the first
# pass only; the passes after it read the timer again.
set ::hold_delay_cell HB4xp67_ASAP7_75t_R
set ::hold_delay_estimate [dict create ss 89.5 ff 43.4]
set ::hold_scan_setup_floor 100.0

proc iterm_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "no timing pin for $name"
  }
  return $pin
}

# Endpoints of one corner under a hold margin, as pin name and slack in ps.
proc hold_ends {corner margin pattern} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    if {![string match $pattern $name]} continue
    lappend ends [list $name [expr {[$path_end slack] * 1e12}]]
  }
  return $ends
}

# New hold cells are named hold_<class>_, to which insert_buffer appends its
# own number, so that the records find every class by name.
proc hold_cell_name {class} {
  return hold_${class}_
}

# The caller names the parasitics command of its stage.
proc scan_hop_hold {margin parasitics {passes 4}} {
  set cell [lindex [get_lib_cells */$::hold_delay_cell] 0]
  unset_dont_use [get_lib_cells */$::hold_delay_cell]
  set inserted 0
  set short 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set wanted [dict create]
    foreach corner {ss ff} {
      foreach end [hold_ends $corner $margin */SI] {
        lassign $end name slack
        set count [expr {$pass == 1 ? int(ceil(($margin - $slack) / [dict get $::hold_delay_estimate $corner])) : 1}]
        set count [expr {max($count, 1)}]
        if {![dict exists $wanted $name] || [dict get $wanted $name] < $count} {
          dict set wanted $name $count
        }
      }
    }
    if {[dict size $wanted] == 0} break
    set pass_inserted 0
    dict for {name count} $wanted {
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      set room [expr {int(floor(($setup - $::hold_scan_setup_floor) / [dict get $::hold_delay_estimate ss]))}]
      if {$room < $count} {
        incr short
        set count [expr {max($room, 0)}]
      }
      set iterm [sta::sta_to_db_pin $pin]
      set box [[$iterm getInst] getBBox]
      for {set index 0} {$index < $count} {incr index} {
        set name [hold_cell_name scan]
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net \
          -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        incr pass_inserted
      }
    }
    incr inserted $pass_inserted
    eval $parasitics
    puts [format "scan hop hold pass %d: %d scan inputs under %.1f ps, %d delay cells" $pass [dict size $wanted] $margin $pass_inserted]
    if {$pass_inserted == 0} break
  }
  set_dont_use [get_lib_cells */$::hold_delay_cell]
  puts "scan hop hold: $inserted delay cells, $short scan inputs limited by setup"
  return $inserted
}

# CAPTURE LANES
# The nine bits of a lane are captured against one strobe, and a hold cell on
# some bits only widens the lane's data-to-clock spread (limit 40 ps). A lane
# gets hold cells only when every bit gets the same: the smallest buffer,
# in front of both capture flops of each bit, as many as the worst bit needs.
set ::hold_lane_estimate [dict create BUFx2_ASAP7_75t_R {ss 27.7 ff 13.7} BUFx2_ASAP7_75t_SL {ss 17.2 ff 10.1}]

# Lane bits as the AND3 gate output nets behind the cap_lane ports.
proc lane_gate_nets {lane} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^cap_lane${lane}_(data|valid)" [$bterm getName]]} continue
    set net [$bterm getNet]
    set gate ""
    for {set hops 0} {$hops < 12 && $gate eq ""} {incr hops} {
      set next ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match AND3* [[$inst getMaster] getName]]} {
          set gate $inst
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set next [[$inst getFirstOutput] getNet]
        }
      }
      if {$gate eq ""} {
        if {$next eq ""} break
        set net $next
      }
    }
    if {$gate eq ""} {
      error "no lane gate behind [$bterm getName]"
    }
    lappend nets [[$gate findITerm Y] getNet]
  }
  if {[llength $nets] != 9} {
    error "lane $lane has [llength $nets] bits, not 9"
  }
  return $nets
}

# The capture flop data pins of one lane bit, behind any lane hold cells.
proc lane_flop_pins {net} {
  set pins {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          lappend pins [iterm_pin $iterm]
        } else {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# Every net from a lane port to its capture flops, for set_dont_touch.
proc lane_nets {} {
  set names {}
  for {set lane 0} {$lane < 4} {incr lane} {
    foreach gate_net [lane_gate_nets $lane] {
      set gate [[$gate_net getFirstOutput] getInst]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
      set frontier [list $gate_net]
      while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
          lappend names [$net getName]
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
              lappend next [[$inst getFirstOutput] getNet]
            }
          }
        }
        set frontier $next
      }
    }
  }
  return [lsort -unique $names]
}

proc lane_hold {margin parasitics {passes 3} {cell_name BUFx2_ASAP7_75t_R}} {
  set cell [lindex [get_lib_cells */$cell_name] 0]
  set estimate [dict get $::hold_lane_estimate $cell_name]
  set inserted 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set pass_inserted 0
    for {set lane 0} {$lane < 4} {incr lane} {
      set count 0
      foreach corner {ss ff} {
        set worst 1e9
        foreach net [lane_gate_nets $lane] {
          foreach pin [lane_flop_pins $net] {
            foreach path_end [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1 -endpoint_path_count 1] {
              set worst [expr {min($worst, [$path_end slack] * 1e12)}]
            }
          }
        }
        if {$worst < $margin} {
          set count [expr {max($count, int(ceil(($margin - $worst) / [dict get $estimate $corner])))}]
        }
      }
      if {$count == 0} continue
      foreach net [lane_gate_nets $lane] {
        for {set index 0} {$index < $count} {incr index} {
          set loads {}
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              lappend loads [iterm_pin $iterm]
            }
          }
          set driver [[$net getFirstOutput] getInst]
          set box [$driver getBBox]
          set name [hold_cell_name lane]
          insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name ${name}_net \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
          incr pass_inserted
        }
      }
      puts "lane $lane: $count hold cells on each bit"
    }
    incr inserted $pass_inserted
    if {$pass_inserted == 0} break
    eval $parasitics
  }
  puts "lane hold: $inserted cells"
  return $inserted
}

# FUNCTIONAL SETUP GUARD
# The shift sessions cannot see the functional setup. Nets whose driver has
# less than the guard's func setup slack at SS, read by a func timing of the
# same database, are kept from the shift repair by set_dont_touch.
proc guarded_nets {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $names] == 0 || [lindex $names 0] ne "func setup guard"} {
    error "$file is no guard list"
  }
  return [lrange $names 1 end]
}

proc protect_nets {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "guarded net $name not found"
    }
    lappend nets $net
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  return $nets
}

proc release_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
