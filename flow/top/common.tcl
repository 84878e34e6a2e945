# Top flow settings and shared steps

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set partition_views $::env(PARTITION_VIEWS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set vt_list $::env(PNR_VT)
file mkdir $results $reports

set vt_tags {LVT L RVT R SLVT SL}
set primary_tag [dict get $vt_tags [lindex $vt_list 0]]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_$primary_tag

# Take the staging macro from the release
set staging_macro fakeram_256x64
if {[catch {exec grep -qx $staging_macro $kit/macros.txt}]} {
  error "common: $staging_macro is not in the release list $kit/macros.txt"
}

# Read the cell, macro and partition views at both corners
# The staging macros have one typical view, which serves both corners with the SDC's 10% derate.
proc read_libraries {{corners {slow SS fast FF}}} {
  global platform kit vt_list staging_macro partition_views
  set lib_dir $platform/lib/NLDM
  define_corners {*}[dict keys $corners]
  foreach {corner code} $corners {
    foreach vt $vt_list {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    read_liberty -corner $corner $kit/lib/$staging_macro.lib
    read_liberty -corner $corner $partition_views/join_partition_$corner.lib
  }
}

# Read the technology, cell, macro and partition abstracts
proc read_abstracts {} {
  global platform kit vt_list vt_tags staging_macro partition_views
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  read_lef $kit/lef/$staging_macro.lef
  read_lef $partition_views/join_partition.lef
}

# Bar cells without a scan twin and the platform's slow small cells
proc set_cell_rules {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
}

# Wire values and routing layers
# The top routes signals on M1 to M7 and keeps M8 and M9 for the supply mesh.
set signal_layers M2-M7
set clock_layers M4-M7
proc set_wires {} {
  global platform signal_layers clock_layers
  source $platform/setRC.tcl
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
}

# Open the database of an earlier stage with the functional constraints
# The flow leaves the scan enable free and times the scan inputs again, so that shift paths are
# repaired for hold too.
proc open_stage {name} {
  global results
  read_libraries
  read_db $results/$name.odb
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
  set_cell_rules
  set_wires
}

# Save the stage's database, and a DEF for other tools
proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
  puts "saved $results/$name.odb"
}

# Report slack at the slow corner for setup and at the fast corner for hold
proc report_stage_timing {name} {
  global reports
  set file $reports/$name.timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $file
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $file
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  puts [format "%s: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" $name $setup $tns $hold]
}

# Derive the floorplan from the partition abstract
proc derive_outline {} {
  global partition_width partition_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster join_partition]
  set partition_width [expr {double([$master getWidth]) / $dbu}]
  set partition_height [expr {double([$master getHeight]) / $dbu}]
  uplevel #0 [list source $::env(FLOW_DIR)/outline.tcl]
}

# Keep-out in database units
proc keepout_box {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value $::keepout { expr {round($value * $dbu)} }
}

# Place the pins by interface
# Error feedback faces ingest beside the staging stack, the links face the arbiter in the east strip,
# and the ring, clocks, resets and scan sit on the south edge.
proc place_top_pins {} {
  global staging_y0 staging_stack
  set south_ports {}
  foreach pattern {ring_* clk ring_clk rst_n ring_rst_n scan_*} {
    lappend south_ports {*}[get_ports $pattern]
  }
  set ef_low [expr {int($staging_y0)}]
  set ef_high [expr {int($staging_y0 + $staging_stack)}]
  set_io_pin_constraint -pin_names [get_ports ef_*] -region left:$ef_low-$ef_high
  set_io_pin_constraint -pin_names [get_ports cs_*] -region right:*
  set_io_pin_constraint -pin_names $south_ports -region bottom:*
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
}

# Trace a register's clock pin back to its clock port, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Read a partition view's clock tree delay (max_clock_tree_path, rising) at a clock slew in ps
proc partition_tree_delay {corner slew} {
  global partition_views
  set file [open $partition_views/join_partition_$corner.lib]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "balance: no max_clock_tree_path in the $corner view of join_partition"
  }
  set start [string first "lu_table_template($template)" $text]
  set first [expr {[string first "index_1(\"" $text $start] + 9}]
  set slews [split [string range $text $first [expr {[string first "\"" $text $first] - 1}]] ,]
  set values [split $values ,]
  set last [expr {[llength $slews] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $slews $i [expr {$i + 1}]] s0 s1
  lassign [lrange $values $i [expr {$i + 1}]] v0 v1
  expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}

# Compare each partition's register clock arrival (its clk pin plus its own tree) with the top's registers
proc report_partition_balance {corner} {
  set arrivals {}
  foreach cell [all_registers -clock clk -cells] {
    if {![string match SDF* [get_property $cell ref_name]]} continue
    set arrival [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "balance: %d top clk registers, mean arrival %.1f ps, %.1f to %.1f ps" [llength $arrivals] $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  set worst 0.0
  foreach cell [get_cells -filter "ref_name == join_partition" *] {
    set pin [get_pins -of_objects $cell -filter "name == clk"]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set inside [partition_tree_delay $corner $slew]
    set offset [expr {$arrival + $inside - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    puts [format "balance: %s clk pin %.1f ps, slew %.1f ps, own tree %.1f ps, registers %+.1f ps from the top's mean" \
      [get_full_name $cell] $arrival $slew $inside $offset]
  }
  return $worst
}

# Take the partitions' clk pins off the clock before the tree is built
# The builder balanced each pin by the view's own tree delay, and from one placement to the next it
# reached the pins 80 ps later and made the top's tree as much deeper, with port registers up to 68 ps
# off the mean at FF. The tree is built for the top's registers alone, and the pins are hung after.
proc detach_partition_pins {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "join_partition"} continue
    set pin [$inst findITerm clk]
    dict set detached $inst [$pin getNet]
    $pin disconnect
  }
  if {[llength $detached] == 0} {
    error "balance: no partition placed"
  }
  return $detached
}

# Hang each partition's clk pin through buffers of its own on the tree above its nearest registers
proc attach_partition_pins {detached buffer_master levels} {
  set master [[ord::get_db] findMaster $buffer_master]
  set attached {}
  dict for {inst root} $detached {
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance inf
    foreach leaf [leaf_nets $root] {
      lassign $leaf net registers
      foreach register $registers {
        lassign [$register getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
    }
    if {$best eq ""} {
      error "balance: no register leaf for [$inst getName]"
    }
    dict set attached $inst [list $master $best]
    set_partition_level $inst $master $best $levels
  }
  return $attached
}

# Tree net the given number of buffer levels above a register leaf, or the root where the tree ends
proc partition_feed {leaf levels} {
  set feed $leaf
  for {set level 0} {$level < $levels} {incr level} {
    set feed [tree_parent $feed]
  }
  return $feed
}

# Feed a partition from the given number of buffer levels above a register leaf
proc set_partition_level {inst master leaf levels} {
  build_feed_chain $inst clk [partition_feed $leaf $levels] clkbuf_partition_feed_[string map {. _} [$inst getName]] $master 1
}

# Move each partition up or down the tree until its registers lie no later than the top's mean
# and less than one level early
proc balance_partition_levels {attached corner levels} {
  set level_of {}
  dict for {inst entry} $attached {
    dict set level_of $inst $levels
  }
  set settled {}
  set tried {}
  for {set round 1} {$round <= 8} {incr round} {
    # Legalize first, since a feed buffer placed over a partition moves and its wires change
    detailed_placement
    estimate_parasitics -placement
    set offsets [partition_offsets $corner]
    set moved 0
    dict for {inst entry} $attached {
      if {[dict exists $settled $inst]} continue
      lassign $entry master leaf
      set level [dict get $level_of $inst]
      set offset [dict get $offsets [$inst getName]]
      dict set tried $inst $level $offset
      puts [format "balance: round %d, %s at level %d, registers %+.1f ps from the top's mean" $round [$inst getName] $level $offset]
      set next $level
      if {$offset > 5.0} {
        set next [expr {$level + 1}]
      } elseif {$offset < -35.0 && $level > 1} {
        set next [expr {$level - 1}]
      }
      if {$next > $level && [partition_feed $leaf $next] eq [partition_feed $leaf $level]} {
        # Stay at the root, above which the partition cannot be clocked earlier
        puts [format "balance: %s fed from the root, %+.1f ps from the top's mean" [$inst getName] $offset]
        set next $level
      }
      if {$next == $level || [dict exists $tried $inst $next]} {
        # Keep the latest level that is not late
        set best $level
        dict for {candidate value} [dict get $tried $inst] {
          set best_value [dict get $tried $inst $best]
          if {($value <= 5.0 && ($best_value > 5.0 || $value > $best_value))} {
            set best $candidate
          }
        }
        dict set settled $inst 1
        set next $best
      }
      if {$next != $level} {
        set_partition_level $inst $master $leaf $next
        dict set level_of $inst $next
        incr moved
      }
    }
    if {$moved == 0} break
  }
  if {$moved} {
    error "balance: the partition levels did not settle"
  }
  return $level_of
}

# Delay each partition's clk pin until its registers lie within a few ps of the top's mean
# A tree level is about 40 ps at SS and a buffer beside the pin about 15 ps, so one is added to each
# partition that is more than 10 ps early, until none is.
proc balance_partition_pins {corner buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set added 0
  for {set round 1} {$round <= 5} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set offsets [partition_offsets $corner]
    set moved 0
    dict for {name offset} $offsets {
      if {$offset >= -10.0} continue
      set inst [$block findInst $name]
      set pin [$inst findITerm clk]
      set net [$pin getNet]
      lassign [$pin getAvgXY] found x y
      set buffer [odb::dbInst_create $block $master clkbuf_partition_[string map {. _} $name]_$round]
      set delayed [odb::dbNet_create $block clknet_partition_[string map {. _} $name]_$round]
      $delayed setSigType CLOCK
      $pin disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $pin connect $delayed
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      puts [format "balance: %s registers %+.1f ps from the top's mean, buffer %d added at its clk pin" $name $offset $round]
      incr moved
      incr added
    }
    if {$moved == 0} break
  }
  return $added
}

# Offset of each partition's registers from the top's registers' mean, in ps
proc partition_offsets {corner} {
  set arrivals {}
  foreach cell [all_registers -clock clk -cells] {
    if {![string match SDF* [get_property $cell ref_name]]} continue
    set arrival [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set offsets {}
  foreach cell [get_cells -filter "ref_name == join_partition" *] {
    set pin [get_pins -of_objects $cell -filter "name == clk"]
    set inside [partition_tree_delay $corner [get_property $pin slew_max_rise]]
    dict set offsets [get_full_name $cell] [expr {[get_property $pin arrival_max_rise] + $inside - $mean}]
  }
  return $offsets
}

# Pins of the clock network over a slew bound, each with its slew, worst first
proc clock_slew_pins {bound} {
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[get_property $clock sources]
  }
  set over {}
  foreach pin [get_fanout -from $sources -flat -trace_arcs timing] {
    if {![sta::is_clock $pin] || [get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $bound} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  lsort -real -decreasing -index 1 $over
}

# Buffer the clock wires whose far pins are over a slew bound, on the stage's own parasitics
# The tree stage splits what its placement estimate reads over its bound, and the ECO stage what the
# extracted wires still read over the constraints' bound. The global routes estimate a clock wire
# before the router has chosen it. In r060
# the router took a ring_clk net 230 um to a tree buffer that stood 141 um from its driver, by a Steiner
# point near another branch, and the buffer's input read 135.8 ps at SS against the 90 ps bound, while
# both estimates read it under 80 ps. Each such pin leaves its net for a chain of buffers on the straight
# line from the net's driver, with segments of at most 75 um; the SRAM gates' chains at 70 um and the
# tree's single-load trunks of up to 125 um read under the bound at SS. A pin over the bound within one
# segment of its driver is slow from the driver's load, so a buffer weaker than the master takes it.
proc repair_clock_slew {bound master {tag ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repaired 0
  set resized {}
  foreach entry [clock_slew_pins $bound] {
    lassign $entry name slew
    set pin [$block findITerm $name]
    if {$pin eq "NULL"} {
      error "clock slew: no pin $name in the database"
    }
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts [format "clock slew: %.1f ps at %s, driven by a port, left as it is" $slew $name]
      continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
    set count [expr {int(ceil($distance / 75.0)) - 1}]
    if {$count < 1} {
      set inst [$driver getInst]
      if {[dict exists $resized [$inst getName]]} continue
      set drive 0
      regexp {^BUFx([0-9]+)} [[$inst getMaster] getName] -> drive
      regexp {^BUFx([0-9]+)} [$master getName] -> strongest
      if {$drive > 0 && $drive < $strongest} {
        puts [format "clock slew: %.1f ps at %s, %.1f um from %s, which takes %s for %s" $slew $name $distance \
          [$inst getName] [$master getName] [[$inst getMaster] getName]]
        $inst swapMaster $master
        dict set resized [$inst getName] 1
        incr repaired
        continue
      }
      puts [format "clock slew: %.1f ps at %s, %.1f um from its driver, left as it is" $slew $name $distance]
      continue
    }
    $pin disconnect
    set feed $net
    for {set index 1} {$index <= $count} {incr index} {
      set share [expr {double($index) / ($count + 1)}]
      set buffer [odb::dbInst_create $block $master clkbuf_slew_${tag}${repaired}_$index]
      set output [odb::dbNet_create $block clknet_slew_${tag}${repaired}_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {round($x + $share * ($pin_x - $x))}] [expr {round($y + $share * ($pin_y - $y))}]
      $buffer setPlacementStatus PLACED
      set feed $output
    }
    $pin connect $feed
    puts [format "clock slew: %.1f ps at %s, %.1f um from %s, %d buffers" $slew $name $distance \
      [[$driver getInst] getName] $count]
    incr repaired
  }
  return $repaired
}

# Registers on the top's data ports, found through the logic between them and the ports
# The clocks, the ring's ports and the scan ports are left out, as is every register of ring_clk, so
# the list is that of the core clock's port budgets. The search stops at clock gates and clock pins.
proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  set seen {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match ring_* $name] || [string match scan_* $name] || $name eq "clk"} continue
    if {[$bterm getIoType] ni {INPUT OUTPUT} || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set queue [list [list $net [$bterm getIoType]]]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net direction
      if {[dict exists $seen [$net getName]/$direction]} continue
      dict set seen [$net getName]/$direction 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {$direction eq "INPUT" && ![$iterm isInputSignal]} continue
        if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
        if {[string match ICG* [$master getName]] || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set registers [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK}} continue
          if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction eq "OUTPUT" && [$other isInputSignal])} {
            lappend queue [list $next $direction]
          }
        }
      }
    }
  }
  set clocked {}
  foreach name [dict keys $registers] {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] && [lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] >= 0} {
      lappend clocked $name
    }
  }
  return $clocked
}

# Clock arrival of each port register at its clock pin, and their mean, in ps
proc port_register_arrivals {registers} {
  set arrivals {}
  foreach name $registers {
    dict set arrivals $name [get_property [get_pins $name/CLK] arrival_max_rise]
  }
  set values [dict values $arrivals]
  list $arrivals [expr {[tcl::mathop::+ {*}$values] / max([llength $values], 1)}]
}

# Bring every port register's clock within a window of the port registers' mean
# The port budgets assume that these registers are clocked together, and the sign-off holds them within
# 5% of the period of their mean. An early register gets delay buffers in front of its clock pin, about
# 12 ps each at SS, and a late one the strongest buffer and clock gate on its last three tree cells.
# Returns the number of registers that were over the window.
proc balance_port_registers {window delay_master fast_buffer fast_gate} {
  set block [ord::get_db_block]
  set registers [port_registers]
  lassign [port_register_arrivals $registers] arrivals mean
  set values [dict values $arrivals]
  puts [format "port skew: %d port registers, mean %.1f ps, %.1f to %.1f ps, window %.1f ps" [llength $registers] \
    $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $window]
  set early {}
  set over 0
  dict for {name arrival} $arrivals {
    if {$arrival < $mean - $window} {
      set net [[[$block findInst $name] findITerm CLK] getNet]
      dict lappend early [$net getName] [list $name $arrival]
      incr over
    } elseif {$arrival > $mean + $window} {
      incr over
      puts [format "port skew: %s late at %.1f ps, %+.1f ps from the mean" $name $arrival [expr {$arrival - $mean}]]
      set pin [[$block findInst $name] findITerm CLK]
      for {set step 0} {$step < 3} {incr step} {
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        set flavour [lindex [split $cell _] end]
        set faster ""
        if {[regexp {^BUFx[0-9]+f?_} $cell] && ![string match ${fast_buffer}_* $cell]} {
          set faster ${fast_buffer}_ASAP7_75t_$flavour
        } elseif {[regexp {^ICGx[0-9]+_} $cell] && ![string match ${fast_gate}_* $cell]} {
          set faster ${fast_gate}_ASAP7_75t_$flavour
        }
        if {$faster ne ""} {
          set master [[ord::get_db] findMaster $faster]
          if {$master eq "NULL"} {
            error "port skew: no cell $faster"
          }
          $inst swapMaster $master
          puts "port skew: [$inst getName] takes $faster for $cell"
        }
        set pin [$inst findITerm [expr {[string match ICG* $cell] ? "CLK" : "A"}]]
        if {$pin eq "NULL"} break
      }
    }
  }
  set master [[ord::get_db] findMaster $delay_master]
  set index 0
  dict for {net entries} $early {
    set deficit [expr {$mean - $window - [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]}]
    set count [expr {int(ceil($deficit / 12.0))}]
    set pins [lmap entry $entries {[$block findInst [lindex $entry 0]] findITerm CLK}]
    set x 0
    set y 0
    foreach pin $pins {
      lassign [$pin getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double([llength $pins])}]
      set y [expr {$y + $pin_y / double([llength $pins])}]
    }
    set feed [$block findNet $net]
    for {set buffer 1} {$buffer <= $count} {incr buffer} {
      set inst [odb::dbInst_create $block $master clkbuf_portskew_${index}_$buffer]
      set output [odb::dbNet_create $block clknet_portskew_${index}_$buffer]
      $output setSigType CLOCK
      [$inst findITerm A] connect $feed
      [$inst findITerm Y] connect $output
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $inst setPlacementStatus PLACED
      set feed $output
    }
    foreach pin $pins {
      $pin disconnect
      $pin connect $feed
    }
    puts [format "port skew: %d registers on %s at least %.1f ps early, %d buffers" [llength $entries] $net $deficit $count]
    incr index
  }
  return $over
}

# Number of port registers clocked outside a window of their mean
proc port_registers_off {window} {
  lassign [port_register_arrivals [port_registers]] arrivals mean
  set off 0
  dict for {name arrival} $arrivals {
    if {abs($arrival - $mean) > $window} {
      puts [format "port skew: %s at %.1f ps, %+.1f ps from the mean" $name $arrival [expr {$arrival - $mean}]]
      incr off
    }
  }
  puts [format "port skew: %d port registers more than %.1f ps from their mean of %.1f ps" $off $window $mean]
  return $off
}
