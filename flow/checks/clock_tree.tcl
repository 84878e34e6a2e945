# Clock tree figures across the hierarchy

# Sourced by the flat timing session after its constraints, with every corner linked. The sign-off
# command measures one level's registers, so skew, insertion delay and clock slew over the top and
# its four partitions together are measured here. A figure that cannot be read fails the check.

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
if {$tree_failed} {
  fail "clock tree figures missing or over the limit, see $tree_report"
}
puts "clock tree $mode: PASS"
