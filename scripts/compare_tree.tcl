set clock_ports {core_clk cap_clk scan_clk}
set tree_masters {^(BUF|INV|ICG|AO21|AND2)}
set register_masters {^(SDF|DFF|DHL|DLL)}
set listed_max 20

proc fail {message} {
  puts "COMPARE TREE FAIL $message"
  exit 1
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Clock cells and register leaves of one database, walked forward from the
# clock ports through the tree cells. A register or macro ends the walk.
proc read_tree {path} {
  global clock_ports tree_masters register_masters
  if {![file isfile $path]} {
    fail "no database at $path"
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    fail "$path could not be read: $message"
  }
  set block [[$database getChip] getBlock]
  set cells [dict create]
  set leaves [dict create]
  set frontier {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "$path has no $port net"
    }
    lappend frontier [$bterm getNet]
  }
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      set driver_name [expr {$driver eq "NULL" ? "port" : [plain_name [$driver getInst]]}]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [plain_name $inst]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock] || [regexp $register_masters [$master getName]]} {
          dict set leaves $name/$pin $driver_name
          continue
        }
        if {![regexp $tree_masters [$master getName]]} {
          dict set leaves $name/$pin $driver_name
          continue
        }
        lassign [$inst getLocation] x y
        dict set cells $name [list [$master getName] $x $y [$inst getOrient]]
        dict set leaves $name/$pin $driver_name
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  odb::dbDatabase_destroy $database
  if {[dict size $cells] == 0 || [dict size $leaves] == 0} {
    fail "$path has no clock tree below [join $clock_ports {, }]"
  }
  return [list $cells $leaves]
}

foreach name {DB_A DB_B} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
lassign [read_tree $::env(DB_A)] cells_a leaves_a
lassign [read_tree $::env(DB_B)] cells_b leaves_b
puts "A $::env(DB_A): [dict size $cells_a] clock cells, [dict size $leaves_a] clock pins"
puts "B $::env(DB_B): [dict size $cells_b] clock cells, [dict size $leaves_b] clock pins"

# CLOCK CELLS
set differences [dict create]
proc differ {kind text} {
  global differences listed_max
  dict lappend differences $kind $text
  if {[llength [dict get $differences $kind]] <= $listed_max} {
    puts "DIFF $kind $text"
  }
}
dict for {name cell} $cells_a {
  if {![dict exists $cells_b $name]} {
    differ only_in_a "$name [lindex $cell 0]"
    continue
  }
  lassign $cell master_a x_a y_a orient_a
  lassign [dict get $cells_b $name] master_b x_b y_b orient_b
  if {$master_a ne $master_b} {
    differ master "$name $master_a -> $master_b"
  }
  if {$x_a != $x_b || $y_a != $y_b} {
    differ location [format "%s (%.3f %.3f) -> (%.3f %.3f) um" $name \
      [expr {$x_a / 1000.0}] [expr {$y_a / 1000.0}] [expr {$x_b / 1000.0}] [expr {$y_b / 1000.0}]]
  }
  if {$orient_a ne $orient_b} {
    differ orientation "$name $orient_a -> $orient_b"
  }
}
dict for {name cell} $cells_b {
  if {![dict exists $cells_a $name]} {
    differ only_in_b "$name [lindex $cell 0]"
  }
}

# CLOCK PINS AND THEIR DRIVERS
dict for {pin driver} $leaves_a {
  if {![dict exists $leaves_b $pin]} {
    differ pin_only_in_a "$pin on $driver"
  } elseif {[dict get $leaves_b $pin] ne $driver} {
    differ driver "$pin $driver -> [dict get $leaves_b $pin]"
  }
}
dict for {pin driver} $leaves_b {
  if {![dict exists $leaves_a $pin]} {
    differ pin_only_in_b "$pin on $driver"
  }
}

# VERDICT
if {[dict size $differences] > 0} {
  set counts {}
  dict for {kind list} $differences {
    lappend counts "$kind [llength $list]"
  }
  fail [join $counts {, }]
}
puts "COMPARE TREE PASS [dict size $cells_a] clock cells and [dict size $leaves_a] clock pins alike"
