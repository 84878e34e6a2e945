# Post-route ECO

# The level's own script opens the routed database with its constraints, and defines eco_repair and
# the variables eco_top_layer and eco_slvt_limit before it sources this one. It may set eco_hold_floor
# and eco_setup_floor, the hold and setup slack in ps under which the database counts as violating
# (0 by default), and define eco_own_violations, which counts violations of a check of its own.
set block [ord::get_db_block]
set eco_rules $platform/rcx_patterns.rules
set eco_extract_args [expr {[info exists ::env(EXTRACT_TIMING_ARGS)] ? $::env(EXTRACT_TIMING_ARGS) : ""}]

# Read the violations that the ECO repairs
proc eco_violations {} {
  dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}

proc eco_describe {violations} {
  dict with violations {
    format "setup %.1f ps, hold %.1f ps, %d slew, %d capacitance and %d fanout violations" \
      $setup $hold $slew $capacitance $fanout
  }
}

# Read each logic cell's master and place, and each signal net's pins
proc eco_snapshot {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  list $cells $nets
}

# Share of SLVT among the logic cells
proc eco_slvt_share {} {
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  expr {100.0 * $slvt / max($logic, 1)}
}

# Time the routed wires as the finish stage extracts them
extract_parasitics -ext_model_file $eco_rules {*}$eco_extract_args
set before [eco_violations]
puts "eco: before, [eco_describe $before]"
report_stage_timing 8_eco_before
if {![info exists eco_hold_floor]} {
  set eco_hold_floor 0.0
}
if {![info exists eco_setup_floor]} {
  set eco_setup_floor 0.0
}
set clean [dict with before {
  expr {$setup >= $eco_setup_floor && $hold >= $eco_hold_floor && $slew == 0 && $capacitance == 0 && $fanout == 0}
}]

# Count the violations of the level's own check, if it has one, which its repairs also mend
if {[llength [info procs eco_own_violations]] && [eco_own_violations] > 0} {
  set clean 0
}

if {$clean} {
  # Pass a clean database through unchanged
  file copy -force $results/7_route.odb $results/8_eco.odb
  file copy -force $results/7_route.def $results/8_eco.def

  # Date the copies now, since a copy keeps the routed database's time and make would run the stage again
  file mtime $results/8_eco.odb [clock seconds]
  file mtime $results/8_eco.def [clock seconds]
  set report [open $reports/8_eco.changes.rpt w]
  puts $report "no violation: the routed database passed through unchanged"
  close $report
  puts "eco: no violation to repair, the routed database passes through unchanged"
} else {
  lassign [eco_snapshot] cells_before nets_before

  # Repair on incremental global routes, with macros, pins and the outline left as they are
  global_route -start_incremental
  eco_repair

  # Legalize only the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # List the cells that were added, resized, moved or removed
  lassign [eco_snapshot] cells_after nets_after
  set changes {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend changes "added $name [lindex $state 0]"
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
      lappend changes "resized $name [lindex [dict get $cells_before $name] 0] to [lindex $state 0]"
    } elseif {[dict get $cells_before $name] ne $state} {
      lappend changes "moved $name [lindex $state 0]"
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      lappend changes "removed $name [lindex $state 0]"
    }
  }

  # Unroute every net whose pins changed or whose cells moved or changed size
  set touched {}
  foreach change $changes {
    set inst [$block findInst [lindex $change 1]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $changes] cells changed, [dict size $touched] nets rerouted"

  # Route the changed nets
  global_route -end_incremental -congestion_report_file $reports/8_eco.congestion.rpt
  detailed_route -output_drc $reports/8_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer $eco_top_layer
  check_antennas -report_file $reports/8_eco.antenna.rpt
  check_placement -verbose
  set slvt [eco_slvt_share]
  if {$slvt > $eco_slvt_limit} {
    error [format "eco: SLVT share %.1f%% is over %.1f%%" $slvt $eco_slvt_limit]
  }

  # Save ahead of extraction, which drops the router's patches
  save_stage 8_eco

  # Time the changed layout as extracted
  extract_parasitics -ext_model_file $eco_rules {*}$eco_extract_args
  set after [eco_violations]
  report_stage_timing 8_eco
  set report [open $reports/8_eco.changes.rpt w]
  puts $report "before: [eco_describe $before]"
  puts $report "after: [eco_describe $after]"
  puts $report [format "SLVT share after: %.1f%%" $slvt]
  puts $report [join $changes "\n"]
  close $report
  puts "eco: after, [eco_describe $after]"
}
