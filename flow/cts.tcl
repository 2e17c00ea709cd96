source [file dirname [info script]]/kit.tcl

set top seymouria_dpd
set out $::env(BUILD)/cts
file mkdir $out

read_db $::env(BUILD)/stitch/$top.odb
source [file dirname [info script]]/setup.tcl
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# NAMES
# Verilog allows no net and instance of one name in one scope, and the scan
# enable tree of the placement stage named each buffer and its output net
# alike (547 of them). Such nets take a "_net" suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "$renamed nets renamed apart from their driving instances"

# CLOCK MUXES
# Synthesis flattened each dpd_clock_mux into one AO21x1, whose A2 input is
# the clock pin, and global placement pulled both into the core. A trial tree
# read 135 ps from the core_clk pin to the mux output that way: the port drove
# 90 um of wire and the AO21x1 a 100 ps slew. Each mux is therefore sized up to
# AO21x2 in SLVT, placed on the row and site nearest its pin, legalized and
# fixed there (FIRM), so that no later step moves it back into the core.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set mux_master [$db findMaster AO21x2_ASAP7_75t_SL]
set clock_muxes {}
foreach port {core_clk cap_clk} {
  set pin [$block findBTerm $port]
  set loads [[$pin getNet] getITerms]
  if {[llength $loads] != 1} {
    error "$port should feed exactly its clock mux, found [llength $loads] loads"
  }
  set mux [[lindex $loads 0] getInst]
  $mux swapMaster $mux_master
  lassign [center $pin] pin_x pin_y
  set width [$mux_master getWidth]
  set best_row ""
  set best_distance 1e30
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} continue
    set row_x [expr {max([$box xMin], min($pin_x, [$box xMax] - $width))}]
    set row_x [expr {[$box xMin] + (($row_x - [$box xMin]) / $site_width) * $site_width}]
    set distance [expr {abs($row_x - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_row $row
      set x $row_x
    }
  }
  if {$best_row eq ""} {
    error "no row can take the $port clock mux"
  }
  set box [$best_row getBBox]
  $mux setOrient [$best_row getOrient]
  $mux setLocation $x [$box yMin]
  $mux setPlacementStatus PLACED
  lappend clock_muxes $mux
  puts "clock mux [$mux getName] for $port placed at [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}

# CLOCK GATES
# The per-unit ICGx1 in RVT drives a whole gated subtree. It is sized to
# ICGx4 in SLVT, which shortens the gated branches by about 20 ps in a trial.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
# Legalization moves each mux the least way off a tap cell, and fixes it then.
detailed_placement
foreach mux $clock_muxes {
  $mux setPlacementStatus FIRM
  puts "clock mux [$mux getName] legalized at [$mux getLocation]"
}
estimate_parasitics -placement

# SCAN CLOCK BRANCH
# scan_clk is held in this mode and is no clock here, so its gate at the left
# edge drives both clock muxes unbuffered across the die. It is buffered as a
# signal net with the case analysis released for this step only.
unset_case_analysis [get_ports scan_clk]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports test_mode]

# MACRO CLOCK PINS
# The tree builder would give the fakerams a macro tree of their own, clocked
# well apart from the flops. Their pins are taken off the tree here and hung
# on the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  lappend macro_pins [list $clock_pin [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "[llength $macro_pins] macro clock pins taken off the tree"

# TREE
# Without -apply_ndr none, repair_timing later stops with ODB-0445. The kit
# LEFs have no CKINVDC cell, which the tree builder takes for dummy loads.
# In trials on an earlier, larger placement, SLVT buffers and the larger clock
# gates took the latest register from 500 to 423 ps, and the larger mux to
# 372 ps while it still sat in the core.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# TRUNK DRIVER
# The tree builder puts its root buffers at the centroid of the sinks, about
# 90 um below the core_clk mux, so the AO21x2 drove that trunk wire itself:
# 84 ps of slew at SS, and 61 ps in the first root buffer. A BUFx24 beside
# the mux now drives the trunk.
set root_net [$block findNet core_root_clk]
set mux_output [$root_net getFirstOutput]
set trunk_buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] core_clk_trunk_buffer]
set trunk_net [odb::dbNet_create $block core_clk_trunk]
$trunk_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
  if {$iterm eq $mux_output} continue
  $iterm disconnect
  $iterm connect $trunk_net
}
[$trunk_buffer findITerm A] connect $root_net
[$trunk_buffer findITerm Y] connect $trunk_net
set mux [$mux_output getInst]
lassign [$mux getLocation] mux_x mux_y
$trunk_buffer setLocation $mux_x [expr {$mux_y - $row_height}]
$trunk_buffer setPlacementStatus PLACED
detailed_placement
$trunk_buffer setPlacementStatus FIRM
puts "trunk buffer at [$trunk_buffer getLocation]"
estimate_parasitics -placement

# LEAVES ON THEIR NEAREST TIP
# The tree builder clusters leaf buffers across macros. In route-3, five
# level-5 buffers east of the coefficient macros fed 11 to 17 leaf buffers
# 45 to 78 um west of them, and those leaves' registers were the latest of
# the block (up to 359 ps at SS, 40 ps after the bulk). A trial that moved
# such tips onto their leaves only moved the long wire above them. Every
# leaf buffer is therefore hung on the nearest tip of the same tree, where
# that is more than 15 um nearer than its own. The tips are balanced by the
# builder, so the change keeps the levels, and no tip takes more than 20.
set rehang_gain 15.0
set tip_loads_max 20
proc tree_levels {root} {
  set levels [list [list $root]]
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^BUF} [[$load getMaster] getName]] && [$load getPlacementStatus] ne "FIRM"} {
          lappend next $load
        }
      }
    }
    if {[llength $next] > 0} {
      lappend levels $next
    }
    set frontier $next
  }
  return $levels
}
proc distance {a b} {
  global dbu
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}
set levels [tree_levels $trunk_buffer]
set tips [lindex $levels end-1]
set leaves [lindex $levels end]
set tip_loads [dict create]
foreach tip $tips {
  dict set tip_loads [$tip getName] 0
  foreach iterm [[[$tip findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict incr tip_loads [$tip getName]
    }
  }
}
set rehung 0
foreach leaf $leaves {
  set input [$leaf findITerm A]
  set own [[[$input getNet] getFirstOutput] getInst]
  if {[lsearch -exact $tips $own] < 0} continue
  set own_distance [distance $leaf $own]
  set ranked {}
  foreach tip $tips {
    lappend ranked [list [distance $leaf $tip] $tip]
  }
  foreach candidate [lsort -real -index 0 $ranked] {
    lassign $candidate tip_distance tip
    if {$tip eq $own || $own_distance - $tip_distance <= $rehang_gain} break
    if {[dict get $tip_loads [$tip getName]] >= $tip_loads_max} continue
    $input disconnect
    $input connect [[$tip findITerm Y] getNet]
    dict incr tip_loads [$tip getName]
    dict incr tip_loads [$own getName] -1
    puts [format "leaf %s from %s (%.1f um) to %s (%.1f um)" [$leaf getName] [$own getName] $own_distance [$tip getName] $tip_distance]
    incr rehung
    break
  }
}
puts "$rehung of [llength $leaves] leaf buffers hung on a nearer tip"
estimate_parasitics -placement

# FAR SINKS
# The builder's clusters also take a few registers from across a macro. On
# route-4, 48 register clock pins lay more than 25 um from their leaf buffer,
# and one of them, coefm_rdata[97], 48 um away across the coefficient macros,
# read 76.0 ps of clock slew at TT from the routed SPEF against the limit of
# 60 (the placement estimate had read it under 50). Each register more than
# 25 um from its leaf buffer moves to the nearest leaf buffer of the same
# branch (the same clock gate or the ungated tree) at the same depth below
# it, if that one is at least 10 um nearer and drives fewer than 24 loads.
# Leaves of one branch and depth are balanced by the builder.
set far_sink_distance 25.0
set far_sink_gain 10.0
set far_sink_loads_max 24
proc clock_root {inst} {
  # Walks up through the tree's buffers to the clock gate or clock mux above.
  set depth 0
  while {[regexp {^BUF} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    incr depth
  }
  return [list [$inst getName] $depth]
}
set leaf_groups [dict create]
set leaf_loads [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set registers 0
  set others 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    } else {
      incr others
    }
  }
  if {$registers == 0 || $others > 0} continue
  dict lappend leaf_groups [clock_root $inst] $inst
  dict set leaf_loads [$inst getName] $registers
}
set far_moved 0
set far_kept 0
foreach {key group} $leaf_groups {
  foreach leaf $group {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set register [$iterm getInst]
      set own_distance [distance $register $leaf]
      if {$own_distance <= $far_sink_distance} continue
      set best ""
      set best_distance $own_distance
      foreach other $group {
        if {$other eq $leaf || [dict get $leaf_loads [$other getName]] >= $far_sink_loads_max} continue
        set other_distance [distance $register $other]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq "" || $own_distance - $best_distance < $far_sink_gain} {
        incr far_kept
        continue
      }
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      dict incr leaf_loads [$best getName]
      dict incr leaf_loads [$leaf getName] -1
      puts [format "register %s from %s (%.1f um) to %s (%.1f um)" [$register getName] \
        [$leaf getName] $own_distance [$best getName] $best_distance]
      incr far_moved
    }
  }
}
puts "$far_moved far registers moved to a nearer leaf, $far_kept kept"

# CLOCK GATE BRANCHES
# Routed on route-4 (SPEF at SS), the branch below each clock gate took its
# registers' median clock at these offsets from the ungated median (326.7
# ps): transform +24.6 ps, correlator -33.4, capture -16.0, error -6.7,
# update +10.3, drive +7.7. One buffer stage is about 25 ps there. The two
# branches more than 20 ps off change by one stage.
# The transform branch (1,537 registers) is one level deeper than the
# others: its gate drives a single buffer beside it, which drives the two
# halves of the branch. That buffer is taken out and the gate, sized to
# ICGx8DC, drives the two halves itself. A trial that instead took the gate's
# clock from one tree level higher read the branch 26 ps earlier on the
# global-route estimate, but its long branch on the shared upper net made
# the drive and update branches and the macros below them 20 ps later.
# The correlator gate gets a BUFx12 of its own beside it.
# The global-route estimate read the same signs but different sizes, and the
# placement estimate read the transform branch early, so the offsets are
# taken from the routed layout. runs/clock_tree.rst records the outcome.
set gate_stage_up {u_transform_clock_gate.gate}
set gate_stage_down {u_correlator_clock_gate.gate}
set wide_gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
foreach name $gate_stage_up {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "clock gate $name not found"
  }
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
    error "clock gate $name should drive one tree buffer, found [llength $loads] loads"
  }
  set below [[$buffer findITerm Y] getNet]
  set moved 0
  foreach iterm [$below getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $gated
    incr moved
  }
  puts "clock gate $name: [$buffer getName] taken out, its $moved loads on the gate"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $below
  $gate swapMaster $wide_gate_master
}
set stage_master [$db findMaster BUFx12_ASAP7_75t_SL]
foreach name $gate_stage_down {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "clock gate $name not found"
  }
  set clock_pin [$gate findITerm CLK]
  set feed [$clock_pin getNet]
  set stage [odb::dbInst_create $block $stage_master ${name}_stage]
  set stage_net [odb::dbNet_create $block ${name}_stage_clk]
  $stage_net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $stage_net
  [$stage findITerm A] connect $feed
  [$stage findITerm Y] connect $stage_net
  lassign [$gate getLocation] gate_x gate_y
  $stage setLocation $gate_x [expr {$gate_y + $row_height}]
  $stage setPlacementStatus PLACED
  puts "clock gate $name fed through [$stage getName]"
}
detailed_placement
estimate_parasitics -placement

# MACRO CLOCK LEAD
# Each fakeram clock pin (25 fF) gets two buffers of its own: a feeder beside
# the driver of the tree net that it taps, and a BUFx12 beside the pin, with
# the wire between them. The tapped net thus takes only the feeder's input
# pin, however far the macro lies. The tap is the tree net that brings the
# macro's clock nearest 30 ps before the mean register arrival. The lead
# covers most of the 55 ps hold of the fakeram inputs at the fast corner.
# Candidates are ranked by the arrival at their driver, the two buffers and
# the Elmore delay of a straight M5 wire, and up to three are tried with the
# timer, which reads the arrival at the macro pin itself.
# Trials: pins hung straight on tree nets, chosen by estimate, were clocked
# up to 105 ps later than estimated. One buffer at the pin, on nets within
# 40 um, left the macros at the top edge on leaf nets, 45 to 60 ps after the
# mean; with a reach of 120 um, that one buffer's long input wire loaded upper
# tree levels and delayed their registers by up to 40 ps.
set macro_lead 30.0
set macro_reach 150.0
set macro_tries 3
set buffer_estimate 55.0
set wire_ohm_per_um 19.0
set wire_ff_per_um 0.2
set macro_buffer_master [$db findMaster BUFx12_ASAP7_75t_SL]

set register_sum 0.0
set register_count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} continue
  set register_sum [expr {$register_sum + $arrival}]
  incr register_count
}
if {$register_count == 0} {
  error "no register clock pin has an arrival"
}
set register_mean [expr {$register_sum / $register_count}]
set target [expr {$register_mean - $macro_lead}]
puts [format "mean register clock arrival %.1f ps, macro target %.1f ps" $register_mean $target]

# Nets of the ungated register tree below the core clock mux.
proc tree_nets {root} {
  set nets [list $root]
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set branch [[$inst findITerm Y] getNet]
        if {$branch ne "NULL" && [lsearch -exact $nets $branch] < 0} {
          lappend nets $branch
          lappend next $branch
        }
      }
    }
    set frontier $next
  }
  return $nets
}

proc pin_arrival {inst_name pin_name} {
  set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    return 1e9
  }
  return $arrival
}

set tree {}
foreach pin_and_net $macro_pins {
  lassign $pin_and_net clock_pin net_name
  if {[dict exists $tree $net_name]} continue
  set nets {}
  foreach net [tree_nets [$block findNet $net_name]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lappend nets [list $net [center [$driver getInst]] \
      [pin_arrival [[$driver getInst] getName] [[$driver getMTerm] getName]]]
  }
  dict set tree $net_name $nets
}

# Moves a feeder onto a candidate: its input on the tree net, the cell at the
# net's driver.
proc tap {feeder candidate} {
  lassign $candidate error net length estimate location
  set input [$feeder findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $feeder setLocation {*}$location
}

set macro_count 0
set macros {}
foreach pin_and_net $macro_pins {
  lassign $pin_and_net clock_pin net_name
  set macro [$clock_pin getInst]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  incr macro_count
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$macro_count]
  set leaf [odb::dbNet_create $block macro_clock_$macro_count]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $clock_pin connect $leaf
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED

  set feeder [odb::dbInst_create $block $macro_buffer_master macro_clock_feeder_$macro_count]
  set feed [odb::dbNet_create $block macro_clock_feed_$macro_count]
  $feed setSigType CLOCK
  [$feeder findITerm Y] connect $feed
  [$buffer findITerm A] connect $feed
  $feeder setPlacementStatus PLACED

  set ranked {}
  foreach candidate [dict get $tree $net_name] {
    lassign $candidate net location arrival
    set length [expr {(abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)) / double($dbu)}]
    set wire [expr {0.5 * $wire_ohm_per_um * $wire_ff_per_um * $length * $length * 1e-3}]
    set estimate [expr {$arrival + $buffer_estimate + $wire}]
    if {$length <= $macro_reach} {
      lappend ranked [list [expr {abs($estimate - $target)}] $net $length $estimate $location]
    }
  }
  if {[llength $ranked] == 0} {
    error "no tree net is driven within $macro_reach um of [$macro getName]/clk"
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_tries - 1}]]
  tap $feeder [lindex $ranked 0]
  lappend macros [list $macro $feeder $ranked]
}

# The timer reads every macro's clock once a pass. A macro more than 10 ps off
# the target moves to its next candidate, and keeps the best one read.
set macro_tolerance 10.0
set best [dict create]
set index [dict create]
for {set pass 0} {$pass < $macro_tries} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  foreach entry $macros {
    lassign $entry macro feeder ranked
    set name [$macro getName]
    if {![dict exists $index $name]} {
      dict set index $name 0
    }
    set current [lindex $ranked [dict get $index $name]]
    set arrival [pin_arrival $name clk]
    if {![dict exists $best $name] || abs($arrival - $target) < abs([lindex [dict get $best $name] 0] - $target)} {
      dict set best $name [list $arrival $current]
    }
    set next [expr {[dict get $index $name] + 1}]
    if {abs($arrival - $target) > $macro_tolerance && $next < [llength $ranked]} {
      tap $feeder [lindex $ranked $next]
      dict set index $name $next
      incr moved
    }
  }
  if {$moved == 0} break
}
foreach entry $macros {
  lassign $entry macro feeder ranked
  lassign [dict get $best [$macro getName]] arrival candidate
  tap $feeder $candidate
  lassign $candidate error net length estimate
  puts [format "%-24s fed from %-40s %5.1f um, clock %.1f ps (estimate %.1f)" \
    [$macro getName] [$net getName] $length $arrival $estimate]
}
detailed_placement
estimate_parasitics -placement
foreach entry $macros {
  set name [[lindex $entry 0] getName]
  puts [format "%-24s clock after legalization %.1f ps" $name [pin_arrival $name clk]]
}

# CLOCK PIN SLEW
# Sign-off holds the slew at every register clock pin to 60 ps at the typical
# corner. A first routed layout had 16 pins at 63 to 65 ps, all drive output
# registers on one leaf net of the drive branch, whose builder left it without
# leaf buffers; the slew there was set by the wire and barely differed
# between corners. Each clock net whose sinks read over 50 ps here gets a
# stronger driver, BUFx16f and then BUFx24, for up to three passes.
set slew_limit 50.0
set upsize {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
for {set pass 1} {$pass <= 3} {incr pass} {
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set drivers [[$driver getInst] getName] [$driver getInst]
  }
  set sized 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    set next [lsearch -exact $upsize $master]
    if {$next < 0 || $next + 1 >= [llength $upsize]} continue
    $inst swapMaster [$db findMaster [lindex $upsize [expr {$next + 1}]]]
    incr sized
  }
  puts "clock slew pass $pass: [dict size $drivers] drivers over $slew_limit ps, $sized sized up"
  if {$sized == 0} break
  estimate_parasitics -placement
}

# CAPTURE LANES
# Each lane bit passes its input buffer and one AND3 gate to its two capture
# flops. The valid bit's gate also drives a longer wire, and with AND3x1 in
# RVT its data arrived about 50 ps after the data bits: lane 2 read 57 ps of
# data-to-clock spread at SS against the limit of 40. Every lane gate is
# therefore an AND3x2 in SLVT (the same trial read 23 ps at most).
set lane_gates 0
foreach bterm [$block getBTerms] {
  if {![string match cap_lane* [$bterm getName]]} continue
  foreach input [[$bterm getNet] getITerms] {
    set output [[[$input getInst] findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {![$load isInputSignal]} continue
      set gate [$load getInst]
      set name [[$gate getMaster] getName]
      if {![regsub {x[0-9p]+_ASAP7_75t_(L|R|SL)$} $name {x2_ASAP7_75t_SL} sized] || [$db findMaster $sized] eq "NULL"} {
        error "lane gate [$gate getName] ($name) has no x2 SLVT size"
      }
      $gate swapMaster [$db findMaster $sized]
      incr lane_gates
    }
  }
}
puts "$lane_gates capture lane gates sized"
if {$lane_gates != 36} {
  error "36 capture lane gates expected (4 lanes of 9 bits), found $lane_gates"
}
estimate_parasitics -placement

# SCAN CHAIN ORDER
source [file dirname [info script]]/scan_order.tcl
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold

# PORT BUDGETS ON THE BUILT TREE
# The constraints are read again so that the port delays take the register
# nearest the mean clock arrival as their reference pin.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -repair_tns 100

# HOLD REPAIR
# Scan hops and capture lanes first, then the rest with the smallest buffer
# while the lanes are kept out of reach (flow/hold.tcl).
source [file dirname [info script]]/hold.tcl
# With placement parasitics the hold estimate is right at the median (within
# 3 ps at scan inputs and 9 ps elsewhere for four endpoints in five at FF),
# with a tail that the global-route repair and the ECO take up on better
# parasitics. A margin of 10 ps covers the bulk here.
set scan_hold_margin 10
set hold_margin 10
scan_hop_hold $scan_hold_margin {estimate_parasitics -placement}
lane_hold $hold_margin {estimate_parasitics -placement}
set lane_guard [protect_nets [lane_nets]]
repair_timing -hold -hold_margin $hold_margin
release_nets $lane_guard
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

global_connect

write_db $out/$top.odb
