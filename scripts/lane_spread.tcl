set capture_lanes {0 XI 1 XQ 2 YI 3 YQ}
set lane_bits {data[0] data[1] data[2] data[3] data[4] data[5] data[6] data[7] valid}

# Path figures are copied out at once, since the next query frees the path.
proc path_figures {port pin check} {
  set paths [find_timing_paths -from $port -to $pin -path_delay $check]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  return [list $data [get_property $path slack] [get_property $path endpoint_clock_pin]]
}

proc centi {value} {
  return [expr {round($value * 100.0) / 100.0}]
}

# BIT RECORDS
# One record per lane bit and cap_clk edge: lane, bit, edge, capture flop,
# late data and clock arrivals, early data and clock arrivals, setup and hold
# slack. The clock arrivals have the edge time taken off. Every figure is
# rounded to 0.01 ps here, because the capture report prints the records and
# reads them back in another session, and both reports must then compute the
# same lane figures from the same numbers.
proc lane_bit_records {problems_name} {
  upvar 1 $problems_name problems
  global capture_lanes lane_bits

  # The clock object gives its edge times in seconds.
  set waveform [[sta::find_clock cap_clk] waveform]
  set edge_times [dict create rise [sta::time_sta_ui [lindex $waveform 0]] fall [sta::time_sta_ui [lindex $waveform 1]]]

  set records {}
  foreach {lane tributary} $capture_lanes {
    foreach bit $lane_bits {
      set name cap_lane${lane}_$bit
      set port [get_ports -quiet $name]
      if {[llength $port] != 1} {
        lappend problems "port $name not found"
        continue
      }

      # CAPTURE FLOPS
      set ends [dict create rise {} fall {}]
      set others {}
      foreach path [find_timing_paths -from $port -path_delay max -group_path_count 20 -endpoint_path_count 1 \
          -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^(SDFH|DFFH)} $master]} {
          dict lappend ends rise $pin
        } elseif {[regexp {^(SDFL|DFFL)} $master]} {
          dict lappend ends fall $pin
        } else {
          lappend others $pin
        }
      }
      foreach pin $others {
        lappend problems "$name reaches [get_full_name $pin], which is not a capture flop"
      }
      foreach edge {rise fall} {
        set pins [dict get $ends $edge]
        if {[llength $pins] != 1} {
          lappend problems "$name reaches [llength $pins] $edge-edge capture flops, not 1"
          continue
        }

        # FIGURES
        set pin [lindex $pins 0]
        set late [path_figures $port $pin max]
        set early [path_figures $port $pin min]
        if {$late eq "" || $early eq ""} {
          lappend problems "$name has no timed path to [get_full_name $pin]"
          continue
        }
        lassign $late data_late setup clock_pin
        lassign $early data_early hold
        set edge_time [dict get $edge_times $edge]
        set clock_late [get_property $clock_pin arrival_max_$edge]
        set clock_early [get_property $clock_pin arrival_min_$edge]
        if {$clock_late eq "" || $clock_early eq "" || abs($clock_late) > 1e20 || abs($clock_early) > 1e20} {
          lappend problems "[get_full_name $clock_pin] has no cap_clk arrival"
          continue
        }
        lappend records [list $lane $bit $edge [get_full_name [get_cells -of_objects $pin]] \
          [centi $data_late] [centi [expr {$clock_late - $edge_time}]] \
          [centi $data_early] [centi [expr {$clock_early - $edge_time}]] [centi $setup] [centi $hold]]
      }
    }
  }
  return $records
}

proc bit_figures {data_late clock_late data_early clock_early setup hold} {
  return [dict create late [expr {$data_late - $clock_late}] early [expr {$data_early - $clock_early}] \
    setup $setup hold $hold]
}

# LANE FIGURES
# The spread is taken per edge and per arrival (late, early), because a
# lane's flops on one edge share the clock leaf and see the same sample.
# The figures argument maps bit and edge to the dictionary of bit_figures.
# The result is the late and early spread, the worst setup and hold slack,
# and the bits and edges that have no figures.
proc lane_figures {figures} {
  global lane_bits
  set spread_late 0.0
  set spread_early 0.0
  set setup 1e9
  set hold 1e9
  set missing {}
  foreach edge {rise fall} {
    set late {}
    set early {}
    foreach bit $lane_bits {
      if {![dict exists $figures $bit $edge]} {
        lappend missing [list $bit $edge]
        continue
      }
      set bit_figures [dict get $figures $bit $edge]
      lappend late [dict get $bit_figures late]
      lappend early [dict get $bit_figures early]
      set setup [expr {min($setup, [dict get $bit_figures setup])}]
      set hold [expr {min($hold, [dict get $bit_figures hold])}]
    }
    if {[llength $late] > 1} {
      set spread_late [expr {max($spread_late, [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late])}]
      set spread_early [expr {max($spread_early, [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early])}]
    }
  }
  return [list $spread_late $spread_early $setup $hold $missing]
}

proc lane_line {corner lane spread_late spread_early setup hold} {
  return [format "LANE %s %d spread %.1f (late %.1f, early %.1f) setup_slack %.1f hold_slack %.1f" \
    $corner $lane [expr {max($spread_late, $spread_early)}] $spread_late $spread_early $setup $hold]
}
