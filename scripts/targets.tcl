source [file dirname [info script]]/../flow/kit.tcl

# PLACEMENT TARGETS
# Reads a database (DB) and the floorplan's outline record (OUTLINE) and
# judges two targets of the specification that signoff does not measure: the
# starting utilization over the L-shaped core (53%) and the SLVT share of the
# standard cells (at most 35%). The final utilization over the L is reported.
# Fill, decap, tap and spacer cells are not counted as cells.

set start_target 53.0
set start_tolerance 0.5
set slvt_limit 35.0
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

if {[catch {read_db $::env(DB)} message]} {
  puts "ERROR cannot read $::env(DB): $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START UTILIZATION, from the floorplan stage
set start ""
if {[catch {open $::env(OUTLINE)} channel]} {
  puts "ERROR cannot read $::env(OUTLINE)"
  exit 1
}
foreach line [split [read $channel] \n] {
  if {[regexp {^start_util_pct ([0-9.]+)$} $line -> value]} {
    set start $value
  }
}
close $channel
if {$start eq ""} {
  puts "ERROR $::env(OUTLINE) has no start_util_pct line"
  exit 1
}
puts [format "TARGET start_util_pct %.1f (target %.1f)" $start $start_target]
if {abs($start - $start_target) > $start_tolerance} {
  fail [format "starting utilization %.1f%% is not %.0f%%" $start $start_target]
}

# CELLS
set cells 0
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
  set name [$master getName]
  if {[$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "ERROR the database has no standard cells"
  exit 1
}

# L-SHAPED CORE AREA, from the core polygon
set points [[$block getCoreAreaPolygon] getPoints]
set count [$points size]
if {$count < 4} {
  puts "ERROR the core polygon has $count points"
  exit 1
}
set twice 0.0
for {set i 0} {$i < $count} {incr i} {
  set this [$points get $i]
  set next [$points get [expr {($i + 1) % $count}]]
  set twice [expr {$twice + double([$this getX]) * [$next getY] - double([$next getX]) * [$this getY]}]
}
set l_area [expr {abs($twice) / 2 / $dbu / $dbu}]

set slvt_pct [expr {100.0 * $slvt / $cells}]
puts [format "TARGET cells %d slvt %d slvt_pct %.1f (limit %.0f)" $cells $slvt $slvt_pct $slvt_limit]
puts [format "TARGET l_core_area_um2 %.1f cell_area_um2 %.1f macro_area_um2 %.1f util_l_pct %.1f" \
  $l_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
if {$slvt_pct > $slvt_limit} {
  fail [format "SLVT share %.1f%% over %.0f%%" $slvt_pct $slvt_limit]
}

if {$failures > 0} {
  puts "TARGETS FAIL"
  exit 1
}
puts "TARGETS PASS"
