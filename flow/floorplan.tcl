source [file dirname [info script]]/kit.tcl

set top seymouria_dpd
set out $::env(BUILD)/floorplan
file mkdir $out

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(BUILD)/synth/$top.v
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Cell area counts every flop at the size of its scan twin, because the scan
# stage swaps them before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regsub {^DFF([HL])QN} $name {SDF\1} twin_name]} {
    set twin [$db findMaster $twin_name]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The die is an L in a 2:1 box, W = 2H, with the lower-right quarter cut away.
# H steps by 2.16 um, the common multiple of the row height (0.27) and the M4
# pitch (0.048), so that rows, the notch edge and the pins of macros flush with
# the top and bottom edges all fall on grid.
set margin 2.16                  ;# die to core on the outer edges
set notch_margin 1.08            ;# die to core along the notch
set step 2.16
set target_util 0.53
set tall_macro 84.0              ;# fakeram_256x128
set height_min [expr {2 * ($tall_macro + $margin + $notch_margin)}]

proc l_area {height margin notch_margin} {
  set width [expr {2 * $height}]
  return [expr {($width - 2 * $margin) * ($height - 2 * $margin) \
    - ($width / 2 - $margin + $notch_margin) * ($height / 2 + $notch_margin - $margin)}]
}

# Take the step whose utilization lies nearest the target.
set k [expr {int(ceil($height_min / $step - 1e-9))}]
while {($cell_area + $macro_area) / [l_area [expr {($k + 1) * $step}] $margin $notch_margin] > $target_util} {
  incr k
}
set under [expr {($cell_area + $macro_area) / [l_area [expr {($k + 1) * $step}] $margin $notch_margin]}]
set over [expr {($cell_area + $macro_area) / [l_area [expr {$k * $step}] $margin $notch_margin]}]
if {$over > $target_util && $over - $target_util > $target_util - $under} {
  incr k
}
set H [expr {$k * $step}]
set W [expr {2 * $H}]
set half_w [expr {$W / 2}]
set half_h [expr {$H / 2}]
set l_core [l_area $H $margin $notch_margin]
set util [expr {($cell_area + $macro_area) / $l_core}]

set core_left $margin
set core_bottom $margin
set core_right [expr {$W - $margin}]
set core_top [expr {$H - $margin}]
set notch_x [expr {$half_w - $notch_margin}]
set notch_y [expr {$half_h + $notch_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $half_w 0 $half_w $half_h $W $half_h $W $H 0 $H] \
  -core_area [list $core_left $core_bottom $notch_x $core_bottom $notch_x $notch_y \
    $core_right $notch_y $core_right $core_top $core_left $core_top]
source $platform/openRoad/make_tracks.tcl
source [file dirname [info script]]/setup.tcl

set report [open $out/outline.txt w]
puts $report [format "outline_w_um %.2f" $W]
puts $report [format "outline_h_um %.2f" $H]
puts $report [format "l_core_area_um2 %.1f" $l_core]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "start_util_pct %.1f" [expr {100 * $util}]]
close $report
puts [format "OUTLINE %.2f x %.2f um, L core %.0f um2, utilization %.1f%%" $W $H $l_core [expr {100 * $util}]]

# NOTCH
# Rows already stop at the core polygon. The blockages keep every other tool,
# which sees only the bounding box, out of the monitor receiver's quarter.
create_blockage -region [list $half_w 0 $W $half_h]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer \
      [expr {round($half_w * $dbu)}] 0 [expr {round($W * $dbu)}] [expr {round($half_h * $dbu)}]
  }
}

# MACROS
# Pins of every fakeram sit on its left edge, so R0 faces them west and MY east.
# Facing macros share one channel; backs abut.
set macro_groups {
  drive   fakeram_256x64  4
  capture fakeram_256x64  4
  error   fakeram_256x64  8
  target  fakeram_256x128 1
  coef    fakeram_256x128 2
  twiddle fakeram7_256x32 1
}
foreach {group master count} $macro_groups {
  set found($group) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^u_([a-z]+)_ram([0-9]*)[./]} [$inst getName] -> group index]} {
    error "macro [$inst getName] ($master) belongs to no memory"
  }
  lappend found($group) [list [expr {$index eq "" ? 0 : $index}] $inst]
}
foreach {group master count} $macro_groups {
  set found($group) [lsort -integer -index 0 $found($group)]
  if {[llength $found($group)] != $count} {
    error "$group memory has [llength $found($group)] macros, $count expected"
  }
  foreach entry $found($group) {
    if {[[[lindex $entry 1] getMaster] getName] ne $master} {
      error "[[lindex $entry 1] getName] is not a $master"
    }
  }
}

proc macro_size {group} {
  global found dbu
  set master [[lindex $found($group) 0 1] getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc put_macro {group index x y orient} {
  global found macro_report
  set inst [lindex $found($group) $index 1]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts $macro_report [format "%-24s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

# A row of pairs: MY then R0 across a channel, pairs back to back.
proc put_pairs {group left y channel} {
  set width [lindex [macro_size $group] 0]
  global found
  for {set i 0} {$i < [llength $found($group)]} {incr i} {
    set pair_x [expr {$left + ($i / 2) * (2 * $width + $channel)}]
    if {$i % 2 == 0} {
      put_macro $group $i $pair_x $y MY
    } else {
      put_macro $group $i [expr {$pair_x + $width + $channel}] $y R0
    }
  }
}

set macro_report [open $out/macros.txt w]
lassign [macro_size drive] w64 h64
lassign [macro_size coef] w128 h128
lassign [macro_size twiddle] w32 h32
set pair_channel 10.0            ;# wrapper flops and about five hold buffers per input
set corridor 24.0                ;# cell path from the top-right quarter to the rest of the L
set target_channel 12.0

# Drive frame along the top edge of the top-left quarter
put_pairs drive $core_left [expr {$core_top - $h64}] $pair_channel

# Coefficients at the inner corner, backs together, one facing the drive area
# and one the corridor down to the transform.
set coef_right [expr {$notch_x - $corridor}]
put_macro coef 0 [expr {$coef_right - 2 * $w128}] [expr {$core_top - $h128}] R0
put_macro coef 1 [expr {$coef_right - $w128}] [expr {$core_top - $h128}] MY

# Target flush right over the full height of the top-right quarter
set target_x [expr {$core_right - $w128}]
put_macro target 0 $target_x [expr {$core_top - $h128}] R0

# Capture accumulator along the top edge, left of the target's channel
set capture_left [expr {$target_x - $target_channel - 4 * $w64 - 2 * $pair_channel}]
put_pairs capture $capture_left [expr {$core_top - $h64}] $pair_channel

# Error store along the bottom of the lower-left quarter, spread edge to edge
set error_channel [expr {floor(($notch_x - $core_left - 8 * $w64) / 4 / 0.054) * 0.054}]
put_pairs error $core_left $core_bottom $error_channel

# Twiddles above the last error macro, flush with the notch side. A gap of
# 2.16 um (8 rows, 45 M4 tracks, so the pins stay on track) lies between
# them: abutted, the twiddle macro's lowest M4 pin (rdata[0]) sat
# on the error macro's top edge, and its access wire broke the M4 spacing to
# that macro's obstruction (the only marker left by the first detailed route).
set twiddle_gap 2.16
put_macro twiddle 0 [expr {$notch_x - $w32}] [expr {$core_bottom + $h64 + $twiddle_gap}] R0
close $macro_report

# PINS
# Left and right edges take M4 pins, top and notch edges M5 pins, each on a track.
set pin_length 0.192
proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc spread_pins {names side from to} {
  global W H half_h pin_length
  set count [llength $names]
  set pitch [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set i 0
  foreach name $names {
    set along [expr {$from + $i * $pitch}]
    switch $side {
      left {
        place_pin -pin_name $name -layer M4 -pin_size [list $pin_length 0.024] \
          -location [list [expr {$pin_length / 2}] [snap $along 0.012 0.048]]
      }
      top {
        place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $pin_length] \
          -location [list [snap $along 0.012 0.048] [expr {$H - $pin_length / 2}]]
      }
      notch {
        place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $pin_length] \
          -location [list [snap $along 0.012 0.048] [expr {$half_h + $pin_length / 2}]]
      }
    }
    incr i
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Configuration and core reset on the left edge of the top-left quarter, below
# the first drive macro.
set drive_bottom [expr {$core_top - $h64}]
spread_pins [concat core_rst_n [port_names cfg_in_*] [port_names cfg_out_*]] left \
  [expr {$half_h + 2}] [expr {$drive_bottom - 4}]

# Test pins on the left edge of the lower-left quarter, above the error store
spread_pins [concat test_mode scan_en scan_clk [port_names scan_in*] [port_names scan_out*]] left \
  [expr {$core_bottom + $h64 + 4}] [expr {$half_h - 2}]

# Drive stream over the drive macros
spread_pins [concat drv_ready drv_valid drv_first drv_last [port_names drv_data*]] top \
  [expr {$core_left + 2}] [expr {$core_left + 4 * $w64 + 2 * $pair_channel - 2}]

# core_clk above the centroid of the L
set centroid_x [expr {(2 * $half_w + $half_w / 2) / 3}]
spread_pins core_clk top $centroid_x $centroid_x

# Capture lanes on the notch side, each lane's nine bits together, cap_clk and
# cap_rst_n between lanes 1 and 2, ending 20 um short of the target macro.
set lane_pitch 0.96
set strip_left [expr {$half_w + 10}]
set strip_right [expr {$target_x - 20}]
set lane_step [expr {($strip_right - $strip_left - 8 * $lane_pitch) / 3}]
for {set lane 0} {$lane < 4} {incr lane} {
  set from [expr {$strip_left + $lane * $lane_step}]
  spread_pins [concat cap_lane${lane}_valid [port_names cap_lane${lane}_data*]] notch \
    $from [expr {$from + 8 * $lane_pitch}]
}
set clock_x [expr {($strip_left + $strip_right) / 2}]
spread_pins {cap_clk cap_rst_n} notch [expr {$clock_x - $lane_pitch / 2}] [expr {$clock_x + $lane_pitch / 2}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# TIES
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie] 0]
}

write_db $out/$top.odb
