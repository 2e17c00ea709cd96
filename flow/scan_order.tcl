set chain_count 16
set sync_first_stage {sync\.stage_flop\[0\]\.flop$}
set stitch_chains $::env(BUILD)/stitch/scan_chains.txt
set order_dir $::env(BUILD)/cts
file mkdir $order_dir

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# The scan path above an input pin, back through buffers to the flop output
# or port that drives it.
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return "[plain_name $inst] [[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "undriven"
}

# CHAINS AS STITCHED
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF([HL])} [[$inst getMaster] getName]]} {
    dict set scan_flops [plain_name $inst] $inst
  }
}
set old_chains {}
set records [dict create]
set chain_file [open $stitch_chains]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) ([01])$} $line -> index in_port out_port length parity]} {
    lappend old_chains {}
  } elseif {[regexp {^(\d+) (\d+) (rise|fall) (QN|Q) (\S+)$} $line -> index position edge output name]} {
    if {![dict exists $scan_flops $name]} {
      error "$stitch_chains names $name, which is no scan flop"
    }
    lset old_chains $index [concat [lindex $old_chains $index] [list $name]]
    set inst [dict get $scan_flops $name]
    lassign [center $inst] x y
    dict set records $name [dict create inst $inst edge $edge output $output x $x y $y \
      first_stage [regexp $sync_first_stage $name]]
  } elseif {$line ne ""} {
    error "$stitch_chains: unparsed line: $line"
  }
}
close $chain_file
if {[llength $old_chains] != $chain_count || [dict size $records] != [dict size $scan_flops]} {
  error "$stitch_chains lists [llength $old_chains] chains of [dict size $records] flops, the netlist has [dict size $scan_flops] scan flops"
}

# Each chain is checked against the netlist, so a stale chain file stops here.
proc check_chain {index members} {
  global block records
  set expected "port scan_in\[$index\]"
  foreach name $members {
    set inst [dict get $records $name inst]
    set found [scan_source [[$inst findITerm SI] getNet]]
    if {$found ne $expected} {
      error "chain $index: $name/SI is driven by $found, expected $expected"
    }
    set expected "$name [dict get $records $name output]"
  }
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set found [scan_source $port_net]
  if {$found ne $expected} {
    error "chain $index: scan_out\[$index\] is driven by $found, expected $expected"
  }
}
for {set index 0} {$index < $chain_count} {incr index} {
  check_chain $index [lindex $old_chains $index]
}
puts "scan order: [dict size $records] flops in $chain_count stitched chains read and checked"

# CLOCK TREE WALK
# Depth first from each clock mux through the tree buffers and clock gates.
# At every node the next child taken is the one nearest the last flop placed,
# so the leaves of one branch follow each other and each leaf's flops run as
# a short path.
proc nearest {items x y} {
  set best 0
  set best_distance 1e30
  set position 0
  foreach item $items {
    set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
    if {$distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
    incr position
  }
  return $best
}
proc walk_tree {node tree} {
  global records tree_order leaf_parent cursor_x cursor_y
  set output [[$node findITerm [expr {[string match ICG* [[$node getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  if {$output eq "NULL"} return
  set flops {}
  set items {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      set name [plain_name $inst]
      dict set records $name tree $tree
      dict set records $name leaf [$node getName]
      lappend flops [list [dict get $records $name x] [dict get $records $name y] $name]
    } elseif {[regexp {^(BUF|ICG)} $master]} {
      lappend items [concat [center $inst] [list $inst]]
    }
  }
  if {[llength $flops] > 0} {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      set sum_x [expr {$sum_x + [lindex $flop 0]}]
      set sum_y [expr {$sum_y + [lindex $flop 1]}]
    }
    lappend items [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] leaf]
  }
  while {[llength $items] > 0} {
    set next [nearest $items $cursor_x $cursor_y]
    set item [lindex $items $next]
    set items [lreplace $items $next $next]
    if {[lindex $item 2] ne "leaf"} {
      dict set leaf_parent [[lindex $item 2] getName] [$node getName]
      walk_tree [lindex $item 2] $tree
      continue
    }
    while {[llength $flops] > 0} {
      set next [nearest $flops $cursor_x $cursor_y]
      lassign [lindex $flops $next] cursor_x cursor_y name
      set flops [lreplace $flops $next $next]
      lappend tree_order $name
    }
  }
}

set tree_order {}
set leaf_parent [dict create]
lassign [center [$block findBTerm "scan_in\[0\]"]] cursor_x cursor_y
set tree_sizes {}
foreach {port tree} {cap_clk cap core_clk core} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "$port should feed exactly its clock mux, found [llength $loads] loads"
  }
  set before [llength $tree_order]
  walk_tree [[lindex $loads 0] getInst] $tree
  lappend tree_sizes "$tree [expr {[llength $tree_order] - $before}]"
}
if {[llength $tree_order] != [dict size $records]} {
  error "the clock walk reached [llength $tree_order] of [dict size $records] scan flops"
}
puts "scan order: flops by tree: [join $tree_sizes {, }]"

# PIECES
# The cap_clk tree comes first and the falling-edge flops lead the whole
# order, so only one piece holds both trees and every falling edge of a chain
# comes before the rising edge that reads it.
set falling {}
set rising {}
foreach name $tree_order {
  if {[dict get $records $name edge] eq "fall"} {
    lappend falling $name
  } else {
    lappend rising $name
  }
}
set order [concat $falling $rising]
set total [llength $order]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set pieces {}
set start 0
for {set piece 0} {$piece < $chain_count} {incr piece} {
  set size [expr {$base + ($piece < $extra ? 1 : 0)}]
  lappend pieces [lrange $order $start [expr {$start + $size - 1}]]
  incr start $size
}

# PORTS
# Every scan port sits on the left edge. A piece without falling-edge flops
# may run either way, and takes the way that puts its tail nearer the
# scan_out pins. Pieces then go to ports by cost (head to scan_in, tail to
# scan_out), greedily and then by pairwise exchange.
proc port_center {name} {
  global block
  return [center [$block findBTerm $name]]
}
proc flop_distance {name point} {
  global records
  return [expr {abs([dict get $records $name x] - [lindex $point 0]) + abs([dict get $records $name y] - [lindex $point 1])}]
}
set in_points {}
set out_points {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend in_points [port_center "scan_in\[$index\]"]
  lappend out_points [port_center "scan_out\[$index\]"]
}
set out_middle [lindex $out_points [expr {$chain_count / 2}]]
set reversed 0
for {set piece 0} {$piece < $chain_count} {incr piece} {
  set members [lindex $pieces $piece]
  set has_falling 0
  foreach name $members {
    if {[dict get $records $name edge] eq "fall"} {
      set has_falling 1
    }
  }
  if {!$has_falling && [flop_distance [lindex $members 0] $out_middle] < [flop_distance [lindex $members end] $out_middle]} {
    lset pieces $piece [lreverse $members]
    incr reversed
  }
}
proc port_cost {members index} {
  global in_points out_points
  return [expr {[flop_distance [lindex $members 0] [lindex $in_points $index]] +
                [flop_distance [lindex $members end] [lindex $out_points $index]]}]
}
set free_ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend free_ports $index
}
set port_of {}
foreach members $pieces {
  set best_port [lindex $free_ports 0]
  foreach index $free_ports {
    if {[port_cost $members $index] < [port_cost $members $best_port]} {
      set best_port $index
    }
  }
  lappend port_of $best_port
  set free_ports [lsearch -all -inline -not -exact $free_ports $best_port]
}
set improved 1
while {$improved} {
  set improved 0
  for {set first 0} {$first < $chain_count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $chain_count} {incr second} {
      set port_a [lindex $port_of $first]
      set port_b [lindex $port_of $second]
      set now [expr {[port_cost [lindex $pieces $first] $port_a] + [port_cost [lindex $pieces $second] $port_b]}]
      set swapped [expr {[port_cost [lindex $pieces $first] $port_b] + [port_cost [lindex $pieces $second] $port_a]}]
      if {$swapped < $now} {
        lset port_of $first $port_b
        lset port_of $second $port_a
        set improved 1
      }
    }
  }
}
set chains [lrepeat $chain_count {}]
for {set piece 0} {$piece < $chain_count} {incr piece} {
  lset chains [lindex $port_of $piece] [lindex $pieces $piece]
}

# CHAIN ENDS
# A synchronizer's first stage at a tail would drive scan_out, which the
# crossing check takes for an unsynchronized output. It trades places with
# the nearest rising-edge flop before it.
set moved_ends 0
for {set index 0} {$index < $chain_count} {incr index} {
  set members [lindex $chains $index]
  set last [expr {[llength $members] - 1}]
  if {![dict get $records [lindex $members $last] first_stage]} continue
  set swap $last
  while {$swap > 0 && ([dict get $records [lindex $members $swap] first_stage] ||
                       [dict get $records [lindex $members $swap] edge] eq "fall")} {
    incr swap -1
  }
  if {$swap == 0} {
    error "chain $index has no flop to end on"
  }
  set tail [lindex $members $last]
  lset members $last [lindex $members $swap]
  lset members $swap $tail
  lset chains $index $members
  incr moved_ends
}

# HOPS
# Each hop is counted once: under one leaf, between leaves of one parent, or
# further, and a hop between the two trees is a crossing.
proc chain_figures {index members} {
  global records leaf_parent dbu
  set figures [dict create length [llength $members] falling 0 crossings 0 leaf 0 branch 0 other 0]
  set point [port_center "scan_in\[$index\]"]
  set wire 0
  set previous ""
  foreach name $members {
    set record [dict get $records $name]
    if {[dict get $record edge] eq "fall"} {
      dict incr figures falling
    }
    set wire [expr {$wire + [flop_distance $name $point]}]
    set point [list [dict get $record x] [dict get $record y]]
    if {$previous ne ""} {
      set before [dict get $records $previous]
      if {[dict get $before tree] ne [dict get $record tree]} {
        dict incr figures crossings
      }
      set leaf_a [dict get $before leaf]
      set leaf_b [dict get $record leaf]
      if {$leaf_a eq $leaf_b} {
        dict incr figures leaf
      } elseif {[dict exists $leaf_parent $leaf_a] && [dict exists $leaf_parent $leaf_b] &&
                [dict get $leaf_parent $leaf_a] eq [dict get $leaf_parent $leaf_b]} {
        dict incr figures branch
      } else {
        dict incr figures other
      }
    }
    set previous $name
  }
  lassign [port_center "scan_out\[$index\]"] to_x to_y
  set wire [expr {$wire + abs($to_x - [lindex $point 0]) + abs($to_y - [lindex $point 1])}]
  dict set figures wire [expr {double($wire) / $dbu}]
  dict set figures head [expr {[flop_distance [lindex $members 0] [port_center "scan_in\[$index\]"]] / double($dbu)}]
  dict set figures tail [expr {(abs($to_x - [lindex $point 0]) + abs($to_y - [lindex $point 1])) / double($dbu)}]
  return $figures
}
set old_figures {}
set new_figures {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend old_figures [chain_figures $index [lindex $old_chains $index]]
  lappend new_figures [chain_figures $index [lindex $chains $index]]
}
set lengths {}
foreach figures $new_figures {
  lappend lengths [dict get $figures length]
  if {[dict get $figures crossings] > 1} {
    error "a chain crosses between the trees [dict get $figures crossings] times"
  }
}
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
  error "chain lengths run from [lindex $lengths 0] to [lindex $lengths end]"
}

# REWIRING
# Every scan input leaves its old hop first, then takes the new one. The old
# port buffer of each chain moves to its scan_out pin and is sized up. The
# wire from the tail flop to that buffer gets a repeater every 70 um or less
# along an L from the tail to the pin. repair_design alone buffers wires only
# beyond 151 um here, and left stretches of up to 118 um in a trial.
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set repeater_spacing 70.0
set repeater_count 0
foreach name [dict keys $records] {
  [[dict get $records $name inst] findITerm SI] disconnect
}
for {set index 0} {$index < $chain_count} {incr index} {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach name [lindex $chains $index] {
    set inst [dict get $records $name inst]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm [dict get $records $name output]] getNet]
  }
  set out_term [$block findBTerm "scan_out\[$index\]"]
  lassign [center $inst] from_x from_y
  lassign [center $out_term] to_x to_y
  set run_x [expr {$to_x - $from_x}]
  set run_y [expr {$to_y - $from_y}]
  set length [expr {abs($run_x) + abs($run_y)}]
  set repeaters [expr {int(ceil($length / ($repeater_spacing * $dbu))) - 1}]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set along [expr {$length * $step / ($repeaters + 1)}]
    if {$along <= abs($run_x)} {
      set x [expr {$from_x + ($run_x < 0 ? -$along : $along)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($run_y < 0 ? -1 : 1) * ($along - abs($run_x))}]
    }
    set repeater [odb::dbInst_create $block $port_buffer_master scan_out_repeater_${index}_$step]
    set repeated [odb::dbNet_create $block scan_out_repeater_${index}_${step}_out]
    [$repeater findITerm A] connect $previous
    [$repeater findITerm Y] connect $repeated
    $repeater setLocation [expr {round($x)}] [expr {round($y)}]
    $repeater setPlacementStatus PLACED
    set previous $repeated
    incr repeater_count
  }
  set buffer [[[$out_term getNet] getFirstOutput] getInst]
  if {[$buffer getName] ne "scan_out_buffer_$index"} {
    error "scan_out\[$index\] is driven by [$buffer getName], expected scan_out_buffer_$index"
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  $buffer swapMaster $port_buffer_master
  set box [$out_term getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# REPAIR AND LEGALIZE
# repair_design skips clock nets, and every cell on a clock net is locked
# while the new buffers are legalized, so the tree stays where it was built.
proc clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [clock_cell $inst]} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "scan order: $repeater_count scan_out repeaters, [llength $locked] cells on clock nets locked during legalization"

# UNLOADED CELLS
# The stitch stage's slew buffers on old hops and the long-wire buffers on
# the old scan_in nets are left without loads. They are removed until none
# is left, and clock tree cells and registers are never taken. They are
# destroyed only after repair_design: the resizer keeps its list of drivers
# from the stage's earlier call, and repair_design crashed (signal 11) on
# cells destroyed before it.
set removed [dict create]
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0} {
        set loaded 1
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set loaded 1
        }
      }
    }
    if {$outputs > 0 && !$loaded && ![clock_cell $inst]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} break
  foreach inst $dead {
    dict incr removed [[$inst getMaster] getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
set removed_count 0
dict for {master count} $removed {
  incr removed_count $count
}
puts "scan order: $removed_count cells without loads removed: $removed"

for {set index 0} {$index < $chain_count} {incr index} {
  check_chain $index [lindex $chains $index]
}
puts "scan order: rewired chains checked against the netlist"

# TAIL WIRES
# The wire from each tail flop to its port buffer, after repair, as the
# longest stretch between two cells on that path.
set tail_stretch {}
for {set index 0} {$index < $chain_count} {incr index} {
  set longest 0
  set inst [[[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput] getInst]
  while {[regexp {^BUF} [[$inst getMaster] getName]]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set longest [expr {max($longest, [distance $inst [$driver getInst]])}]
    set inst [$driver getInst]
  }
  lappend tail_stretch $longest
}

# CHAIN FILE
set report [open $order_dir/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  set members [lindex $chains $index]
  set inversions 0
  foreach name $members {
    if {[dict get $records $name output] eq "QN"} {
      incr inversions
    }
  }
  puts $report "chain $index scan_in\[$index\] scan_out\[$index\] [llength $members] [expr {$inversions % 2}]"
  set position 0
  foreach name $members {
    puts $report "$index $position [dict get $records $name edge] [dict get $records $name output] $name"
    incr position
  }
}
close $report

# SUMMARY
set summary [open $order_dir/scan_order.txt w]
set header [format "%-5s %6s %7s %9s %6s %6s %6s %9s %7s %7s %7s" \
  chain length falling crossings leaf branch other wire_um head_um tail_um stretch]
foreach {title figures_list} [list "STITCHED ORDER" $old_figures "TREE ORDER" $new_figures] {
  puts $summary $title
  puts $summary $header
  set totals [dict create length 0 falling 0 crossings 0 leaf 0 branch 0 other 0 wire 0.0]
  for {set index 0} {$index < $chain_count} {incr index} {
    set figures [lindex $figures_list $index]
    set stretch [expr {$title eq "TREE ORDER" ? [format %.1f [lindex $tail_stretch $index]] : "-"}]
    puts $summary [format "%-5d %6d %7d %9d %6d %6d %6d %9.1f %7.1f %7.1f %7s" $index \
      {*}[lmap key {length falling crossings leaf branch other wire head tail} {dict get $figures $key}] $stretch]
    foreach key [dict keys $totals] {
      dict set totals $key [expr {[dict get $totals $key] + [dict get $figures $key]}]
    }
  }
  puts $summary [format "%-5s %6d %7d %9d %6d %6d %6d %9.1f" total \
    {*}[lmap key {length falling crossings leaf branch other wire} {dict get $totals $key}]]
  puts $summary ""
}
puts $summary "pieces_reversed $reversed"
puts $summary "sync_ends_moved $moved_ends"
puts $summary "cells_removed $removed_count"
dict for {master count} $removed {
  puts $summary "removed $master $count"
}
puts $summary "scan_out_repeaters $repeater_count"
puts $summary "clock_net_cells_locked [llength $locked]"
close $summary
puts "scan order: chains of [lindex $lengths 0] to [lindex $lengths end] flops written to $order_dir/scan_chains.txt"
