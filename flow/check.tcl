source [file dirname [info script]]/kit.tcl

set top seymouria_dpd
set out $::env(BUILD)/check
file mkdir $out
set mode $::env(MODE)

read_db $::env(DB)
source [file dirname [info script]]/setup.tcl
set failures {}

# CONSTRAINTS
# A name that matches nothing is only a warning in read_sdc, so the log is read.
set log $out/$mode.sdc.log
sta::redirect_file_begin $log
read_sdc $::env(SDC)
sta::redirect_file_end
set channel [open $log]
set text [read $channel]
close $channel
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $text]
if {$unmatched > 0} {
  lappend failures "$unmatched names in $::env(SDC) match nothing"
}

set log $out/$mode.setup.log
sta::redirect_file_begin $log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set channel [open $log]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  lappend failures "check_setup in $mode: [lindex [split $text \n] 0]"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 20} {
  lappend failures "[llength $macros] macros, 20 expected"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] \
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
}

# PLACEMENT AND SUPPLY
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      break
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS flow checks in $mode"
