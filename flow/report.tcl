source [file dirname [info script]]/kit.tcl

set top seymouria_dpd
set mode $::env(MODE)
set out $::env(BUILD)/report
file mkdir $out

read_db $::env(BUILD)/place/$top.odb
source [file dirname [info script]]/setup.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

set summary [open $out/$mode.txt w]

# TIMING
foreach corner {ss ff} {
  foreach {check limit} {setup max hold min} {
    set worst [sta::worst_slack -scene $corner -$limit]
    set tns [sta::total_negative_slack -scene $corner -$limit]
    puts $summary [format "%s_%s_wns_ps %.1f" $check $corner [expr {min($worst, 0.0)}]]
    puts $summary [format "%s_%s_worst_slack_ps %.1f" $check $corner $worst]
    puts $summary [format "%s_%s_tns_ps %.1f" $check $corner $tns]

    set table [open $out/${mode}_${corner}_${check}_worst.txt w]
    puts $table [format "%-48s %-48s %9s" startpoint endpoint slack_ps]
    foreach path [find_timing_paths -path_delay $limit -scenes $corner -group_path_count 20 -sort_by_slack] {
      puts $table [format "%-48s %-48s %9.1f" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $table
    report_checks -path_delay $limit -scenes $corner -group_path_count 20 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 > $out/${mode}_${corner}_${check}_paths.txt
  }
}

# ELECTRICAL
puts $summary "max_slew_violations [sta::max_slew_violation_count]"
puts $summary "max_capacitance_violations [sta::max_capacitance_violation_count]"
report_check_types -max_slew -max_capacitance -violators > $out/${mode}_electrical.txt

# CELLS AND AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set buffers 0
set inverters 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set name [$master getName]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(SDF|DFF)} $name]} {
    incr flops
  } elseif {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  } elseif {[regexp {^INV} $name]} {
    incr inverters
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}

set points [[$block getCoreAreaPolygon] getPoints]
set count [$points size]
set twice 0.0
for {set i 0} {$i < $count} {incr i} {
  set this [$points get $i]
  set next [$points get [expr {($i + 1) % $count}]]
  set twice [expr {$twice + double([$this getX]) * [$next getY] - double([$next getX]) * [$this getY]}]
}
set l_area [expr {abs($twice) / 2 / $dbu / $dbu}]

puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "buffers $buffers"
puts $summary "inverters $inverters"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "l_core_area_um2 %.1f" $l_area]
puts $summary [format "util_l_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $l_area}]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary
