# CELL KINDS
# A buffer is any cell that the Liberty model marks as one (one input, one
# output with the input's function), so the hold delay cells (HB*xp67) count
# as buffers and an inverter pair does not. A master with no Liberty model
# loaded is of unknown kind and stops the walk.
proc lane_cell_kind {master} {
  set name [$master getName]
  if {[regexp {^(SDF|DFF)[HL]} $name]} {
    return flop
  }
  if {[string match AND3* $name]} {
    return gate
  }
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} {
    return unknown
  }
  if {[get_property [lindex $cells 0] is_buffer]} {
    return buffer
  }
  return other
}

proc lane_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# SLVT SWAP
# The SLVT twin has the footprint and pins of the RVT and LVT cell, so the
# routes stay as they are.
proc lane_swap {inst port problems_name} {
  upvar 1 $problems_name problems
  set name [[$inst getMaster] getName]
  if {[string match *_SL $name]} {
    return 0
  }
  set twin NULL
  if {[regsub {_(R|L)$} $name {_SL} twin_name]} {
    set twin [[ord::get_db] findMaster $twin_name]
  }
  if {$twin eq "NULL"} {
    lappend problems "$port passes [$inst getName] ($name), which has no SLVT twin"
    return 0
  }
  $inst swapMaster $twin
  return 1
}

# LANE WALK
# Each cap_lane pin is followed through buffers to its lane gate (AND3) and
# on to the D pins of its capture flops. The walk returns the swap counts
# ahead of and behind the gates. It lists every faulty path before it raises
# the error, so one run shows them all.
proc lane_walk {block} {
  set ahead 0
  set behind 0
  set problems {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match cap_lane* $port]} continue

    # PIN TO GATE
    set gates {}
    set frontier [list [$bterm getNet]]
    while {[llength $frontier] > 0} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          switch [lane_cell_kind $master] {
            buffer {
              incr ahead [lane_swap $inst $port problems]
              set output [lane_output_net $inst]
              if {$output eq "NULL"} {
                lappend problems "$port ends at [$inst getName] ([$master getName]) ahead of its lane gate"
              } else {
                lappend next $output
              }
            }
            gate {
              lappend gates $inst
            }
            default {
              lappend problems "$port reaches [$inst getName] ([$master getName]) ahead of its lane gate"
            }
          }
        }
      }
      set frontier $next
    }
    if {[llength $gates] != 1} {
      lappend problems "$port reaches [llength $gates] lane gates, not 1"
      continue
    }

    # GATE TO FLOPS
    set gate [lindex $gates 0]
    set flops 0
    set frontier [list [lane_output_net $gate]]
    while {[llength $frontier] > 0} {
      set next {}
      foreach net $frontier {
        if {$net eq "NULL"} {
          lappend problems "$port ends at an open output behind lane gate [$gate getName]"
          continue
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          set kind [lane_cell_kind $master]
          if {$kind eq "buffer"} {
            incr behind [lane_swap $inst $port problems]
            lappend next [lane_output_net $inst]
          } elseif {$kind eq "flop" && [[$iterm getMTerm] getName] eq "D"} {
            incr flops
          } else {
            lappend problems "$port ends at [$inst getName]/[[$iterm getMTerm] getName] ([$master getName]) behind lane gate [$gate getName], not at a capture flop"
          }
        }
      }
      set frontier $next
    }
    if {$flops == 0} {
      lappend problems "$port reaches no capture flop behind lane gate [$gate getName]"
    }
  }

  foreach problem $problems {
    puts "FAIL lane walk: $problem"
  }
  if {[llength $problems] > 0} {
    error "[llength $problems] capture lane paths are not all buffers swapped to SLVT ending at capture flops"
  }
  return [list $ahead $behind]
}
