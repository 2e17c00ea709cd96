source [file dirname [info script]]/../flow/kit.tcl

# Counts the hold cells of a database by class of path and by cell. A hold
# cell is any instance named hold*. STAGES names earlier databases in flow
# order (name=path ...); a cell is credited to the first stage whose
# database holds it, the rest to LAST.
set database $::env(DB)
set last [expr {[info exists ::env(LAST)] ? $::env(LAST) : "last"}]
set stages [expr {[info exists ::env(STAGES)] ? $::env(STAGES) : {}}]

proc names_of {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set names [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  odb::dbDatabase_destroy $db
  return $names
}

set stage_names {}
foreach entry $stages {
  lassign [split $entry =] stage file
  if {![file exists $file]} {
    puts "ERROR stage database $file is missing"
    exit 1
  }
  lappend stage_names $stage [names_of $file]
}

read_db $database
set block [ord::get_db_block]

proc single_input {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# The clock tree a flop hangs on, and its leaf driver.
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [[[$net getFirstOutput] getInst] getName]
}
proc tree_of {inst} {
  set cursor [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  for {set depth 0} {$depth < 40} {incr depth} {
    set master [[$cursor getMaster] getName]
    if {[string match AO21* $master] || [string match AND* $master]} {
      foreach iterm [$cursor getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach bterm [[$iterm getNet] getBTerms] {
          if {[$bterm getName] in {core_clk cap_clk}} {
            return [$bterm getName]
          }
        }
      }
    }
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set iterm [$cursor findITerm $input]
    if {$iterm eq "NULL"} {
      foreach candidate [$cursor getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          set iterm $candidate
          break
        }
      }
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return unknown
    }
    set cursor [$driver getInst]
  }
  return unknown
}

# Backward through single-input cells to the driving flop, port or gate.
proc source_of {inst} {
  set cursor $inst
  for {set depth 0} {$depth < 400} {incr depth} {
    set net [[$cursor getFirstInput] getNet]
    if {$net eq "NULL"} {
      return [list none ""]
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set cursor [$driver getInst]
    if {[flop $cursor]} {
      return [list flop $cursor]
    }
    if {![single_input $cursor]} {
      return [list gate $cursor]
    }
  }
  return [list none ""]
}

# Forward through single-input cells to the first other loads.
proc ends_of {inst} {
  set ends {}
  set frontier [list [[$inst getFirstOutput] getNet]]
  set seen 0
  while {[llength $frontier] > 0 && $seen < 2000} {
    set next {}
    foreach net $frontier {
      incr seen
      foreach bterm [$net getBTerms] {
        lappend ends [list port [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[single_input $load]} {
          lappend next [[$load getFirstOutput] getNet]
        } else {
          lappend ends [list pin $iterm]
        }
      }
    }
    set frontier $next
  }
  return $ends
}

# A lane gate is an AND3 with an input from a cap_lane port.
proc lane_gate {inst} {
  if {![string match AND3* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[string match cap_lane* [$bterm getName]]} {
          return 1
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![single_input [$driver getInst]]} break
      set net [[[$driver getInst] getFirstInput] getNet]
    }
  }
  return 0
}

set counts [dict create]
set cells [dict create]
set total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  incr total
  set stage $last
  foreach {candidate names} $stage_names {
    if {[dict exists $names $name]} {
      set stage $candidate
      break
    }
  }
  lassign [source_of $inst] source_kind source
  set class ""
  foreach end [ends_of $inst] {
    lassign $end kind object
    if {$kind eq "port"} {
      set class "output port"
      break
    }
    set load [$object getInst]
    set pin [[$object getMTerm] getName]
    if {[[$load getMaster] isBlock]} {
      set class "macro input"
    } elseif {[flop $load] && $pin eq "SI"} {
      if {$source_kind ne "flop"} {
        set class "scan input from port"
      } elseif {[leaf_of $source] eq [leaf_of $load]} {
        set class "scan hop under one leaf"
      } elseif {[tree_of $source] eq [tree_of $load]} {
        set class "scan hop between leaves"
      } else {
        set class "scan hop between trees"
      }
    } elseif {($source_kind eq "port" && [string match cap_lane* $source])
              || ($source_kind eq "gate" && [lane_gate $source])} {
      set class "capture lane"
    } elseif {$source_kind eq "port"} {
      set class "port input"
    } else {
      set class "functional"
    }
    break
  }
  if {$class eq ""} {
    puts "ERROR $name has no load"
    exit 1
  }
  dict incr counts [list $class $stage]
  dict incr cells [list $class [[$inst getMaster] getName]]
}

puts "HOLD CELLS $total in $database"
foreach key [lsort [dict keys $counts]] {
  lassign $key class stage
  puts [format "CLASS %-26s %-12s %5d" $class $stage [dict get $counts $key]]
}
foreach key [lsort [dict keys $cells]] {
  lassign $key class master
  puts [format "CELL %-26s %-24s %5d" $class $master [dict get $cells $key]]
}
