# Clock tree figures across the hierarchy

# Sourced by the flat timing session after its constraints, with every corner linked. The sign-off
# command measures one level's registers, so skew, insertion delay and clock slew over the top and
# its four partitions together are measured here, and by branch where the top's placement is given.
# A figure that cannot be read fails the check.

set tree_report $reports/$mode.clocks.rpt
set tree_failed 0
file delete -force $tree_report

# Find every pin of the clock network, from the clock sources to the register and SRAM clock pins
# The fanout is traced through buffers, inverters, gates and muxes, and a pin is kept where the
# timer propagates a clock.
set sources {}
foreach clock [all_clocks] {
  lappend sources {*}[get_property $clock sources]
}
set network_pins {}
set kinds [dict create port 0 "buffer and inverter" 0 gate 0 "mux and other" 0 register 0 SRAM 0]
foreach pin [get_fanout -from $sources -flat -trace_arcs timing] {
  if {![sta::is_clock $pin]} continue
  lappend network_pins $pin
  if {[get_property $pin is_port]} {
    dict incr kinds port
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $macros} {
    dict incr kinds SRAM
  } elseif {[get_property $pin is_register_clock]} {
    dict incr kinds register
  } elseif {[regexp {^(BUF|INV)} $master]} {
    dict incr kinds "buffer and inverter"
  } elseif {[string match ICG* $master]} {
    dict incr kinds gate
  } else {
    dict incr kinds "mux and other"
  }
}
set register_pins [get_pins -hierarchical * -filter "is_register_clock == 1"]
if {[llength $network_pins] == 0 || [llength $register_pins] == 0} {
  fail "no clock network pins found"
}
puts "clock tree $mode: [llength $network_pins] clock network pins ([join [lmap {kind count} $kinds {string cat "$count " $kind}] {, }])"
if {[dict get $kinds register] + [dict get $kinds SRAM] != [llength $register_pins]} {
  fail "the traced network reaches [expr {[dict get $kinds register] + [dict get $kinds SRAM]}] of [llength $register_pins] register clock pins"
}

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

# Report latency and skew at each corner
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
}

# Take each clock's slew bound from the constraints as read
# A pin is held to the smallest bound among the clocks that reach it.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[llength [get_property $clock sources]] == 0} continue
  if {![dict exists $clock_slew_bounds $name]} {
    fail "the constraints set no clock-path slew bound on $name"
  }
  if {![string is double -strict [dict get $clock_slew_bounds $name]]} {
    fail "unparsed clock-path slew bound '[dict get $clock_slew_bounds $name]' on $name"
  }
}
set pin_limits [dict create]
foreach pin $network_pins {
  set limit inf
  foreach clock [get_property $pin clocks] {
    set limit [expr {min($limit, [dict get $clock_slew_bounds [get_name $clock]])}]
  }
  if {$limit == inf} {
    fail "no clock reaches [get_full_name $pin]"
  }
  dict set pin_limits [get_full_name $pin] $limit
}

# Read the slew at every network pin at each corner, the larger of rise and fall
foreach corner $slew_corners {
  set slew_start [clock milliseconds]
  set scenes [list [sta::find_scene $corner]]
  set ranked {}
  foreach pin $network_pins {
    set name [get_full_name $pin]
    set slew 0.0
    foreach vertex [$pin vertices] {
      if {$vertex eq "NULL"} continue
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge $scenes max 0 1]
        if {![string is double -strict $value]} {
          fail "unparsed slew '$value' at $name at $corner"
        }
        set slew [expr {max($slew, $value)}]
      }
    }
    if {$slew <= 0.0} {
      fail "no slew at $name at $corner"
    }
    lappend ranked [list $slew [dict get $pin_limits $name] $name $pin]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set over {}
  foreach entry $ranked {
    lassign $entry slew limit name
    if {$slew > $limit} {
      dict set over $name $limit
    }
  }
  lassign [lindex $ranked 0] worst_slew worst_limit worst_name worst_pin
  puts [format "clock tree %s %s: worst clock slew %.1f ps at %s against the constraints' %s ps, %d of %d pins over (read in %.1f s)" \
    $mode $corner $worst_slew $worst_name $worst_limit [dict size $over] [llength $ranked] \
    [expr {([clock milliseconds] - $slew_start) / 1000.0}]]
  foreach {name limit} [lrange $over 0 19] {
    puts "clock tree $mode $corner: over $limit ps at $name"
  }
  set channel [open $tree_report a]
  puts $channel "clock slew at $corner, worst 50 pins, then every pin over its bound"
  foreach entry [lrange $ranked 0 49] {
    puts $channel [format "%8.1f %6s %s" {*}[lrange $entry 0 2]]
  }
  foreach entry $ranked {
    if {[dict exists $over [lindex $entry 2]]} {
      puts $channel [format "over %8.1f %6s %s" {*}[lrange $entry 0 2]]
    }
  }
  close $channel
  if {[dict size $over]} {
    set tree_failed 1
  }

  # Compare with the timer's own slew check, which must hold the same pins to the same bounds
  # Its report lists the clock pins with the limit that it holds them to.
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner -digits 1 -no_line_splits
  set text [sta::redirect_string_end]
  set timer_over {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line in {"" "max slew"} || [regexp {^(Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name limit]} {
      fail "unparsed line in the timer's slew report at $corner: $line"
    }
    if {[dict exists $pin_limits $name]} {
      dict set timer_over $name $limit
    }
  }
  set disagree 0
  dict for {name limit} $over {
    if {![dict exists $timer_over $name] || abs([dict get $timer_over $name] - $limit) > 0.05} {
      puts "clock tree $mode $corner: FAIL, the timer does not hold $name to $limit ps"
      incr disagree
    }
  }
  dict for {name limit} $timer_over {
    if {![dict exists $over $name]} {
      puts "clock tree $mode $corner: FAIL, the timer finds $name over $limit ps, this script does not"
      incr disagree
    }
  }

  # Read the timer's limit at the worst pin, which must be the constraints' bound
  sta::redirect_string_begin
  report_check_types -max_slew -verbose -net [get_nets -of_objects $worst_pin] -scenes $corner -digits 1
  set text [sta::redirect_string_end]
  if {![regexp {max slew\s+(-?[0-9.]+)} $text -> timer_limit]} {
    fail "no limit in the timer's slew report for the net of $worst_name at $corner"
  }
  if {abs($timer_limit - $worst_limit) > 0.05} {
    puts "clock tree $mode $corner: FAIL, the timer holds the net of $worst_name to $timer_limit ps, the constraints give $worst_limit ps"
    incr disagree
  }
  if {$disagree} {
    set tree_failed 1
  } else {
    puts "clock tree $mode $corner: the timer holds the worst pin's net to $timer_limit ps and finds the same [dict size $timer_over] clock pins over"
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
  puts "clock tree $mode: FAIL, clock figures missing or slew over the constraints' bound, see $tree_report"
} else {
  puts "clock tree $mode: PASS"
}
