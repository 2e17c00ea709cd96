source [file dirname [info script]]/../flow/kit.tcl

set top seymouria_dpd
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/final/$top.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/views/$top.spef"}]
set sdc [file dirname [info script]]/../constraints/func.sdc
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]

if {[catch {
  if {![file exists $spef]} {
    error "no parasitics at $spef"
  }
  read_db $database
  foreach lib [concat [kit_libs [string toupper $corner] {LVT RVT SLVT}] $macro_libs] {
    read_liberty $lib
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
} message]} {
  puts "ERROR $corner cannot read the design: $message"
  exit 1
}

# SYNCHRONIZER INPUTS
set failures 0
foreach {direction kind} {write write_pointer_sync read read_pointer_sync} {
  set inputs [get_pins *$kind.stage_flop?0?.flop/D]
  set count [llength $inputs]
  if {$count != 16} {
    puts "FAIL $corner $direction: $count synchronizer inputs found, 16 expected"
    incr failures
    continue
  }
  set largest -1.0
  set worst ""
  foreach pin $inputs {
    set paths [find_timing_paths -to $pin -path_delay max]
    if {[llength $paths] != 1} {
      puts "FAIL $corner $direction: [llength $paths] paths to [get_full_name $pin]"
      incr failures
      continue
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    # Measure from the pointer flop's clock pin, because the max-delay
    # constraint ignores clock latency.
    set start [get_full_name [get_property $path startpoint]]
    set clock_pins [get_pins [regsub {/QN$} $start /CLK]]
    if {![string match */QN $start] || [llength $clock_pins] != 1} {
      puts "FAIL $corner $direction: no clock pin for the startpoint $start"
      incr failures
      continue
    }
    set launch [get_property [lindex $clock_pins 0] arrival_max_rise]
    set delay [expr {[get_property [lindex $points end] arrival] - $launch}]
    if {$launch <= 0.0 || $delay <= 0.0} {
      puts [format "FAIL %s %s: clock pin arrival %.2f, delay %.2f at %s" $corner $direction $launch $delay [get_full_name $pin]]
      incr failures
    }
    if {[info exists ::env(VERBOSE)]} {
      puts [format "PATH %s %s %.2f slack %.2f from %s" $direction [get_full_name $pin] $delay \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
    # Against the synchronizer's own clock pin, for the round trip below
    set sample [get_property [get_pins [regsub {/D$} [get_full_name $pin] /CLK]] arrival_max_rise]
    set seen [expr {[get_property [lindex $points end] arrival] - $sample}]
    regexp {gen_lane\[([0-3])\]} [get_full_name $pin] -> lane
    if {![info exists seen_largest($direction,$lane)] || $seen > $seen_largest($direction,$lane)} {
      set seen_largest($direction,$lane) $seen
    }
    if {$delay > $largest} {
      set largest $delay
      set worst [get_full_name $pin]
    }
  }
  puts [format "CROSSING %s %s %d %.2f %s" $corner $direction $count $largest $worst]
}
# ROUND TRIP
# Per lane, the largest write delay plus the largest read delay, each taken
# against the synchronizer's clock. The clock latencies cancel in the sum
# except for the skew within each clock.
set round_trip -1e9
foreach lane {0 1 2 3} {
  if {![info exists seen_largest(write,$lane)] || ![info exists seen_largest(read,$lane)]} {
    puts "FAIL $corner lane $lane: no round trip"
    incr failures
    continue
  }
  set sum [expr {$seen_largest(write,$lane) + $seen_largest(read,$lane)}]
  puts [format "ROUND %s lane %d %.2f" $corner $lane $sum]
  if {$sum > $round_trip} {
    set round_trip $sum
  }
}
puts [format "ROUNDTRIP %s %.2f" $corner $round_trip]
puts "DONE $corner"
exit [expr {$failures > 0}]
