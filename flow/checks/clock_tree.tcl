# Clock tree figures across the hierarchy

# Sourced by the flat timing session after its constraints, with every corner linked. The sign-off
# command measures one level's registers, so skew, insertion delay and clock slew over the top and
# its four partitions together are measured here, and by branch where the top's placement is given.
# A figure that cannot be read fails the check.

set tree_report $reports/$mode.clocks.rpt
set tree_limit_ps [expr {[info exists ::env(FLAT_CLOCK_SLEW_PS)] ? $::env(FLAT_CLOCK_SLEW_PS) : 320.0}]
set tree_failed 0
file delete -force $tree_report

# Find the clock network and its register clock pins
set network_pins [get_pins -hierarchical * -filter "is_clock == 1"]
set register_pins [get_pins -hierarchical * -filter "is_register_clock == 1"]
if {[llength $network_pins] == 0 || [llength $register_pins] == 0} {
  fail "no clock network pins found"
}
puts "clock tree $mode: [llength $network_pins] clock network pins, [llength $register_pins] register clock pins"

# Count the register clock pins of each level
set level_counts [dict create top 0]
foreach path $partitions {
  dict set level_counts $path 0
}
foreach pin $register_pins {
  set name [get_full_name $pin]
  set level top
  foreach path $partitions {
    if {[string match $path/* $name]} {
      set level $path
      break
    }
  }
  dict incr level_counts $level
}
dict for {level count} $level_counts {
  if {$count == 0} {
    fail "no register clock pins in $level"
  }
}
puts "clock tree $mode: register clock pins by level: $level_counts"

# Rank the network pins by their largest slew at any corner
set ranked {}
foreach pin $network_pins {
  lappend ranked [list [get_property $pin slew_max] [get_full_name $pin]]
}
set ranked [lrange [lsort -real -decreasing -index 0 $ranked] 0 49]

# Report latency, skew and slew at each corner
foreach corner $tree_corners {
  sta::redirect_string_begin
  report_clock_latency -scenes $corner -digits 1
  set latency_text [sta::redirect_string_end]
  sta::redirect_string_begin
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  set skew_text [sta::redirect_string_end]
  set channel [open $tree_report a]
  puts $channel "corner $corner\n$latency_text\n$skew_text"
  close $channel

  # Read each clock's rising-edge latency and skew
  set clock_name ""
  set edge ""
  set figures [dict create]
  foreach line [split $latency_text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock_name]} {
      set edge ""
      continue
    }
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {$edge ne "rise" || $clock_name eq ""} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
      dict set figures $clock_name low $low
      dict set figures $clock_name high $high
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+skew\s*$} $line -> skew]} {
      dict set figures $clock_name skew $skew
    }
  }
  set clock_name ""
  foreach line [split $skew_text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock_name]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+(setup|hold) skew\s*$} $line -> value check]} {
      dict set figures $clock_name $check $value
    }
  }
  foreach clock [lmap item [all_clocks] {get_name $item}] {
    if {![dict exists $figures $clock low] || ![dict exists $figures $clock skew]} {
      puts "clock tree $mode $corner: FAIL, no latency read for clock $clock"
      set tree_failed 1
      continue
    }
    set setup_skew [expr {[dict exists $figures $clock setup] ? [dict get $figures $clock setup] : "none"}]
    set hold_skew [expr {[dict exists $figures $clock hold] ? [dict get $figures $clock hold] : "none"}]
    puts [format "clock tree %s %s %s: insertion %.1f to %.1f ps, spread %.1f ps, skew on paths %s ps setup, %s ps hold" \
      $mode $corner $clock [dict get $figures $clock low] [dict get $figures $clock high] \
      [dict get $figures $clock skew] $setup_skew $hold_skew]
  }

  # Judge the slew of the ranked pins at this corner
  set worst_slew 0.0
  set worst_pin ""
  foreach entry $ranked {
    set pin [get_pins [lindex $entry 1]]
    sta::redirect_string_begin
    report_slews -scenes $corner -digits 1 $pin
    set text [sta::redirect_string_end]
    set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {[llength $values] == 0} {
      puts "clock tree $mode $corner: FAIL, unparsed slew report for [lindex $entry 1]"
      set tree_failed 1
      continue
    }
    foreach value $values {
      if {$value > $worst_slew} {
        set worst_slew $value
        set worst_pin [lindex $entry 1]
      }
    }
  }
  set verdict [expr {$worst_slew <= $tree_limit_ps ? "within" : "over"}]
  puts [format "clock tree %s %s: largest clock slew %.1f ps at %s, %s the limit of %.0f ps" \
    $mode $corner $worst_slew $worst_pin $verdict $tree_limit_ps]
  if {$worst_slew > $tree_limit_ps} {
    set tree_failed 1
  }
}

# Read the top's placement for the branch figures
# The top's registers are grouped by strip from their placed x, the partitions' by copy. Without the
# placement the branch figures are left out and the check above still decides.
set branch_def [expr {[info exists ::env(FLAT_TOP_DEF)] ? $::env(FLAT_TOP_DEF) : ""}]
set branch_lef [expr {[info exists ::env(FLAT_PARTITION_LEF)] ? $::env(FLAT_PARTITION_LEF) : ""}]
if {![file readable $branch_def] || ![file readable $branch_lef]} {
  puts "clock tree $mode: branch figures left out, no top placement or partition abstract given"
} else {
  # Find the partition's width in its abstract
  set channel [open $branch_lef]
  set text [read $channel]
  close $channel
  if {![regexp {SIZE\s+([0-9.]+)\s+BY} $text -> partition_width]} {
    fail "no SIZE in $branch_lef"
  }

  # Read the place of every top instance and of the clock ports
  set placed [dict create]
  set port_place [dict create]
  set section ""
  set port ""
  set channel [open $branch_def]
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> -> -> die_x die_y]} continue
    if {[regexp {^(COMPONENTS|PINS) } $line -> section]} continue
    if {[regexp {^END (COMPONENTS|PINS)} $line]} {
      set section ""
      continue
    }
    if {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
      dict set placed [string map {\\ {}} $name] [list $x $y]
    } elseif {$section eq "PINS"} {
      if {[regexp {^\s*- (\S+) \+ NET} $line -> port]} continue
      if {$port in {clk ring_clk} && [regexp {PLACED \( (-?\d+) (-?\d+) \)} $line -> x y]} {
        dict set port_place $port [format "%.3f, %.3f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
  close $channel
  dict for {port place} $port_place {
    puts "clock tree $mode: $port enters at $place (die [expr {$die_x / double($dbu)}] x [expr {$die_y / double($dbu)}] um)"
  }

  # Bound the strips by the partitions' placed columns
  set columns {}
  foreach path $partitions {
    if {![dict exists $placed $path]} {
      fail "partition $path not placed in $branch_def"
    }
    lappend columns [expr {[lindex [dict get $placed $path] 0] / double($dbu)}]
  }
  set west_edge [tcl::mathfunc::min {*}$columns]
  set east_edge [expr {[tcl::mathfunc::max {*}$columns] + $partition_width}]
  puts [format "clock tree %s: west strip below x %.3f um, east strip from x %.3f um" $mode $west_edge $east_edge]

  # Sort the register clock pins into branches
  set branch_pins [dict create]
  foreach pin $register_pins {
    set name [get_full_name $pin]
    set branch ""
    foreach path $partitions {
      if {[string match $path/* $name]} {
        set branch $path
        break
      }
    }
    if {$branch eq ""} {
      set instance [get_full_name [get_cells -of_objects $pin]]
      set clock_names [lmap item [get_property $pin clocks] {get_name $item}]
      if {"ring_clk" in $clock_names} {
        set branch ring_clk
      } elseif {![dict exists $placed $instance]} {
        fail "register $instance not placed in $branch_def"
      } else {
        set x [expr {[lindex [dict get $placed $instance] 0] / double($dbu)}]
        set branch [expr {$x < $west_edge ? "west strip" : ($x >= $east_edge ? "east strip" : "channels and margins")}]
      }
    }
    dict lappend branch_pins $branch $pin
  }

  # Report each branch's insertion at each corner, early and late arrivals apart
  set channel [open $tree_report a]
  foreach corner $tree_corners {
    foreach path $partitions {
      sta::redirect_string_begin
      report_arrival -scene $corner -digits 1 [get_pins $path/clk]
      set text [sta::redirect_string_end]
      if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        fail "no clk arrival at $path/clk"
      }
      set line [format "clock tree %s %s: %s clk pin at %.1f to %.1f ps" $mode $corner $path $early $late]
      puts $line
      puts $channel $line
    }
    dict for {branch pins} $branch_pins {
      set early_values {}
      set late_values {}
      foreach pin $pins {
        sta::redirect_string_begin
        report_arrival -scene $corner -digits 1 $pin
        set text [sta::redirect_string_end]
        if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
          fail "no rising arrival at [get_full_name $pin]"
        }
        lappend early_values $early
        lappend late_values $late
      }
      set low [tcl::mathfunc::min {*}$early_values]
      set high [tcl::mathfunc::max {*}$late_values]
      set line [format "clock tree %s %s: branch %s, %d sinks, insertion %.1f to %.1f ps, spread %.1f ps (early %.1f to %.1f, late %.1f to %.1f)" \
        $mode $corner $branch [llength $pins] $low $high [expr {$high - $low}] \
        $low [tcl::mathfunc::max {*}$early_values] [tcl::mathfunc::min {*}$late_values] $high]
      puts $line
      puts $channel $line
    }
  }

  # Report the worst paths between the top's registers and the partitions' ports, both ways
  # The clock and scan pins are left out, since the scan chains run through the ports too.
  set inputs {}
  set outputs {}
  foreach path $partitions {
    foreach pin [get_pins -quiet $path/*] {
      if {[regexp {/(clk|scan_\w+)(\[\d+\])?$} [get_full_name $pin]]} continue
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
  }
  foreach strip {"west strip" "east strip" "channels and margins"} {
    if {![dict exists $branch_pins $strip]} continue
    set strip_cells [get_cells -of_objects [dict get $branch_pins $strip]]
    foreach {corner delay check} {slow max setup fast min hold} {
      foreach {direction arguments} [list "to the partitions" [list -from $strip_cells -through $inputs] \
                                         "from the partitions" [list -through $outputs -to $strip_cells]] {
        sta::redirect_string_begin
        report_checks -path_delay $delay -scenes $corner -digits 1 {*}$arguments
        set text [sta::redirect_string_end]
        puts $channel "paths $strip $direction, $check at $corner\n$text"
        if {[regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
          regexp {Startpoint: (\S+)} $text -> start
          regexp {Endpoint: (\S+)} $text -> end
          puts [format "clock tree %s %s: worst %s %s %s, slack %s ps, %s to %s" $mode $corner $check $strip $direction $slack $start $end]
        } else {
          puts "clock tree $mode $corner: no $check path $strip $direction"
        }
      }
    }
  }
  close $channel
}

if {$tree_failed} {
  fail "clock tree figures missing or over the limit, see $tree_report"
}
puts "clock tree $mode: PASS"
