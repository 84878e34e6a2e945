# SRAM clock gates

# Gate of an SRAM's clock pin, with the gated net checked to drive that pin alone
proc sram_gate {inst} {
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    error "sram clocks: [$inst getName] has no clock net"
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [llength [$net getITerms]] != 2} {
    error "sram clocks: [$inst getName] is not clocked by a gate of its own"
  }
  return $gate
}

# SRAMs of the release's macro list
proc sram_insts {masters} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0} {
    error "sram clocks: no SRAM of $masters placed"
  }
  return $insts
}

# Leaf nets of a clock tree with their register clock pins, following buffers only
# A leaf behind a clock gate or an inverter would gate or invert the SRAM's clock.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      } elseif {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {[llength $registers]} {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

# Net that drives a buffered net through one buffer, or the net itself at the root
proc tree_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return $net
}

# Take each SRAM's gate off the clock before the tree is built
# The builder would balance the gate as a register, which clocks the SRAM behind its registers.
proc detach_sram_gates {masters} {
  set detached {}
  foreach inst [sram_insts $masters] {
    set gate [sram_gate $inst]
    set pin [$gate findITerm CLK]
    dict set detached $inst [list $gate [$pin getNet]]
    $pin disconnect
  }
  return $detached
}

# Put each gate with a strong buffer beside its SRAM's clock pin, on the tree above its nearest registers
# The gate (ICGx1) cannot drive the SRAM's 25 fF pin within the clock slew limit, so the buffer does.
# Each gate starts the given number of buffer levels above the nearest register leaf.
proc attach_sram_gates {detached buffer_master levels} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set attached {}
  dict for {inst entry} $detached {
    lassign $entry gate root
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set best {}
    set best_distance inf
    foreach leaf [leaf_nets $root] {
      lassign $leaf net registers
      foreach register $registers {
        lassign [$register getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $net $registers]
        }
      }
    }
    if {$best eq ""} {
      error "sram clocks: no register leaf for [$inst getName]"
    }
    set leaf [lindex $best 0]

    # Strong buffer between the gate and the SRAM
    set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
    set gated_net [[$inst findITerm clk] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] clkbuf_sram_$name]
    set sram_net [odb::dbNet_create $block clknet_sram_$name]
    $sram_net setSigType CLOCK
    $gated_net setSigType CLOCK
    [$inst findITerm clk] disconnect
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $sram_net
    [$inst findITerm clk] connect $sram_net

    # Place the buffer and then the gate outward from the pin's edge of the SRAM
    set box [$inst getBBox]
    set outward [expr {abs($pin_x - [$box xMin]) <= abs([$box xMax] - $pin_x) ? -1 : 1}]
    $buffer setLocation [expr {round($pin_x + $outward * 2 * $dbu)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    $gate setLocation [expr {round($pin_x + $outward * 4 * $dbu)}] [expr {round($pin_y)}]
    $gate setPlacementStatus PLACED

    dict set attached $inst [list $gate $root $leaf]
    set_sram_gate_level $inst $gate $leaf $levels
    puts [format "sram clocks: %s gated by %s, registers %.1f um away" [$inst getName] [$gate getName] \
      [expr {$best_distance / double($dbu)}]]
  }
  return $attached
}

# Feed a gate from the given number of buffer levels above a register leaf
proc set_sram_gate_level {inst gate leaf levels} {
  set feed $leaf
  for {set level 0} {$level < $levels} {incr level} {
    set feed [tree_parent $feed]
  }
  set_sram_gate_net $inst $gate $feed
  return $feed
}

# Buffers that a feed chain of the given length in um takes
proc feed_chain_length {distance from_driver} {
  if {$distance <= 50.0} {
    return 0
  }
  expr {$from_driver ? int(ceil($distance / 70.0)) : int(ceil($distance / 50.0)) - 1}
}

# Buffers between a tree net and a clock pin, in the order from the pin back to the tree
proc feed_chain {inst pin_name prefix} {
  set chain {}
  set net [[$inst findITerm $pin_name] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ${prefix}_* [[$driver getInst] getName]]} break
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# Join a clock pin to a tree net directly or through buffers of one master spaced at most 70 um apart
# A gate hung on the tree net above its SRAM's nearest registers had a wire of up to 113 um and 116 ps
# of slew at SS, so the balance below looks for a nearer net, and a far one gets buffers. With
# from_driver set, the first buffer stands near the tree net's driver, so that a net high in the tree
# takes no long stub (a 50 um stub on the root's net read 95 ps at SS).
proc build_feed_chain {inst pin_name feed prefix master {from_driver 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [$inst findITerm $pin_name]
  foreach buffer [feed_chain $inst $pin_name $prefix] {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }

  # Space the buffers evenly from the tree net's driver to the pin
  lassign [$pin getAvgXY] found pin_x pin_y
  set driver [$feed getFirstOutput]
  set ports [$feed getBTerms]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
  } elseif {[llength $ports]} {
    set box [[lindex $ports 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set x $pin_x
    set y $pin_y
  }
  set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
  set count [feed_chain_length $distance $from_driver]
  set net $feed
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {$from_driver ? double($index - 1) / $count : double($index) / ($count + 1)}]

    # Stand a first buffer 8 um along its line, so that chains from one driver do not stack their
    # buffers on one rail (three BUFx12f beside a tree buffer at a row end read 0.57% of drop in r063)
    if {$from_driver && $index == 1 && $distance > 0.0} {
      set share [expr {min(8.0 / $distance, 0.5 / $count)}]
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set output [odb::dbNet_create $block clknet_[string range $prefix 7 end]_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x + $share * ($pin_x - $x))}] [expr {round($y + $share * ($pin_y - $y))}]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $pin connect $net
}

# Mean rising arrival at the clock pins of every register of a clock, late and early
proc register_arrivals {clock} {
  set late 0.0
  set early 0.0
  set count 0
  foreach cell [all_registers -clock $clock -cells] {
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {$max eq "" || $min eq ""} continue
    set late [expr {$late + $max}]
    set early [expr {$early + $min}]
    incr count
  }
  if {$count == 0} {
    error "sram clocks: no arrival at the registers of $clock"
  }
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

# Nets of a clock tree below its root, each with its driving buffer's output pin and place
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found x y
      lappend nets [list $net "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $x $y]
    } elseif {[llength [$net getBTerms]]} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      lappend nets [list $net "" [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_sram* [$inst getName]] || \
          [string match clkbuf_partition* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $nets
}

# Tree net that feeds a gate, at the start of its chain
proc sram_feed_net {inst gate} {
  set prefix clkbuf_sram_feed_[string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  set chain [feed_chain $gate CLK $prefix]
  if {[llength $chain]} {
    return [[[lindex $chain end] findITerm A] getNet]
  }
  return [[$gate findITerm CLK] getNet]
}

# Hang each gate on the tree net nearest to it that clocks its SRAM a little ahead of the registers
# A gate holds when its SRAM's clock pin leads the mean register arrival by min_lead to max_lead ps at
# the slow corner and by min_fast_lead ps or more at the fast corner, where hold is checked. Each round
# asks for the arrival that would put the lead mid-window, and takes the nearest tree net that gives it
# within 12 ps, counting about 18 ps at SS for each buffer that a far net's chain needs, among the nets
# whose drivers lie within max_distance um. A gate that does not settle keeps the best net that it was
# tried on.
proc balance_sram_gates {attached clock min_lead max_lead min_fast_lead slew_limit {max_distance 1e9}} {
  set target [expr {($min_lead + $max_lead) / 2.0}]
  set chain_delay 18.0
  set roots {}
  dict for {inst entry} $attached {
    dict set roots [[lindex $entry 1] getName] [lindex $entry 1]
  }
  set settled {}
  set best {}
  set barred {}
  for {set round 1} {$round <= 8} {incr round} {
    # Legalize first, since a feed buffer placed over a macro moves and its wires change
    detailed_placement
    estimate_parasitics -placement
    lassign [register_arrivals $clock] mean fast_mean
    puts [format "sram clocks: round %d, registers of %s at %.1f ps (slow) and %.1f ps (fast) on average" \
      $round $clock $mean $fast_mean]
    set candidates {}
    dict for {name root} $roots {
      foreach entry [tree_nets $root] {
        lassign $entry net pin x y
        set arrival [expr {$pin eq "" ? 0.0 : [get_property [get_pins $pin] arrival_max_rise]}]
        lappend candidates [list $net $arrival $x $y]
      }
    }
    set moved 0
    dict for {inst entry} $attached {
      if {[dict exists $settled $inst]} continue
      lassign $entry gate root leaf
      set pin [get_pins "[$inst getName]/clk"]
      set lead [expr {$mean - [get_property $pin arrival_max_rise]}]
      set fast_lead [expr {$fast_mean - [get_property $pin arrival_min_rise]}]
      set feed [sram_feed_net $inst $gate]
      puts [format "sram clocks: round %d, %s on %s leads by %.1f ps (slow) and %.1f ps (fast)" $round \
        [$inst getName] [$feed getName] $lead $fast_lead]
      set miss [expr {$lead < $min_lead ? $min_lead - $lead : max(0.0, $lead - $max_lead)}]
      if {$fast_lead < $min_fast_lead} {
        set miss [expr {$miss + 1000.0 + $min_fast_lead - $fast_lead}]
      }

      # Bar a net on which a pin of the way to the SRAM comes within 5 ps of the slew limit
      set slew [sram_clock_slew $inst]
      if {$slew > $slew_limit - 5.0} {
        set miss [expr {$miss + 2000.0}]
        dict set barred $inst [$feed getName] 1
      }
      if {![dict exists $best $inst] || $miss < [lindex [dict get $best $inst] 0]} {
        dict set best $inst [list $miss $feed]
      }
      if {$miss == 0.0} {
        dict set settled $inst 1
        continue
      }

      # Ask for an earlier or later tree net by what the lead misses
      set driver [$feed getFirstOutput]
      set arrival 0.0
      if {$driver ne "NULL"} {
        set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
      }
      set shift [expr {$target - $lead}]
      if {$fast_lead < $min_fast_lead} {
        set shift [expr {max($shift, 1.5 * ($min_fast_lead - $fast_lead))}]
      }
      lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set chain_now [llength [feed_chain $gate CLK clkbuf_sram_feed_[string map {. _ [ _ ] _ \\ {}} [$inst getName]]]]
      set choice ""
      set choice_cost inf
      foreach candidate $candidates {
        lassign $candidate net net_arrival x y
        if {[dict exists $barred $inst [$net getName]]} continue
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        if {$distance > $max_distance} continue
        set chain [feed_chain_length $distance 1]
        set error [expr {abs($net_arrival - $arrival + $chain_delay * ($chain - $chain_now) + $shift)}]
        set cost [expr {$error <= 12.0 ? $distance : 1e12 + $error}]
        if {$cost < $choice_cost} {
          set choice $net
          set choice_cost $cost
        }
      }
      # Climb one level above the present net where no net near the gate gives the arrival
      if {($choice eq "" || [$choice getName] eq [$feed getName]) && $shift > 0.0} {
        set parent [tree_parent $feed]
        if {[$parent getName] ne [$feed getName] && ![dict exists $barred $inst [$parent getName]]} {
          set choice $parent
        }
      }
      if {$choice eq "" || [$choice getName] eq [$feed getName]} {
        dict set settled $inst 1
        continue
      }
      set_sram_gate_net $inst $gate $choice
      incr moved
    }
    if {$moved == 0} break
  }

  # Put each gate that did not settle back on its best net
  set restored 0
  dict for {inst entry} $attached {
    if {[dict exists $settled $inst]} continue
    lassign [dict get $best $inst] miss net
    set_sram_gate_net $inst [lindex $entry 0] $net
    incr restored
  }
  if {$restored} {
    detailed_placement
    estimate_parasitics -placement
  }
  dict for {inst figures} $best {
    puts [format "sram clocks: %s settled on %s, %.1f ps outside the window" [$inst getName] \
      [[lindex $figures 1] getName] [lindex $figures 0]]
  }
}

# Feed a gate from a given tree net
proc set_sram_gate_net {inst gate net} {
  set strong [[[[[$inst findITerm clk] getNet] getFirstOutput] getInst] getMaster]
  build_feed_chain $gate CLK $net clkbuf_sram_feed_[string map {. _ [ _ ] _ \\ {}} [$inst getName]] $strong 1
}

# Gate behind an SRAM's clock buffer
proc sram_gate_of {inst} {
  set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  return [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
}

# Check that every SRAM is clocked through its own gate and a strong buffer
proc check_sram_clocks {masters buffer_pattern} {
  set failed 0
  foreach inst [sram_insts $masters] {
    set net [[$inst findITerm clk] getNet]
    set buffer ""
    if {$net ne "NULL" && [llength [$net getITerms]] == 2} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match $buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
          set buffer [$iterm getInst]
        }
      }
    }
    set gate ""
    if {$buffer ne ""} {
      set gated_net [[$buffer findITerm A] getNet]
      if {$gated_net ne "NULL" && [llength [$gated_net getITerms]] == 2} {
        foreach iterm [$gated_net getITerms] {
          if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
          }
        }
      }
    }
    if {$gate eq ""} {
      puts "sram clocks: FAIL, [$inst getName] is not clocked through a gate and a buffer of its own"
      set failed 1
    } elseif {[[$gate findITerm CLK] getNet] eq "NULL"} {
      puts "sram clocks: FAIL, the gate of [$inst getName] has no clock"
      set failed 1
    }
  }
  if {$failed} {
    error "sram clocks: an SRAM clock pin is not driven through its own gate and buffer"
  }
  puts "sram clocks: every SRAM clocked through its own gate and buffer"
}

# Clock-path slew bound of an SDC, in ps
proc sdc_clock_slew_limit {sdc_file} {
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} $text -> limit]} {
    error "sram clocks: $sdc_file sets no clock-path transition"
  }
  return $limit
}

# Pins on the way from the tree to an SRAM's clock pin
proc sram_clock_pins {inst} {
  set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set gate [sram_gate_of $inst]
  set names [list [$inst getName]/clk [$buffer getName]/A [$gate getName]/CLK]
  set prefix clkbuf_sram_feed_[string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  foreach feed_buffer [feed_chain $gate CLK $prefix] {
    lappend names [$feed_buffer getName]/A
  }
  return $names
}

# Largest slew on the way to an SRAM's clock pin, in ps
proc sram_clock_slew {inst} {
  set worst 0.0
  foreach name [sram_clock_pins $inst] {
    set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
  }
  return $worst
}

# Check the slew at every pin between the tree and each SRAM at the slow corner
proc check_sram_clock_slew {masters limit} {
  set worst 0.0
  set worst_pin ""
  foreach inst [sram_insts $masters] {
    foreach name [sram_clock_pins $inst] {
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  puts [format "sram clocks: largest slew %.1f ps at %s, limit %.1f ps" $worst $worst_pin $limit]
  if {$worst > $limit} {
    error [format "sram clocks: slew %.1f ps at %s is over the clock-path limit of %.1f ps" $worst $worst_pin $limit]
  }
}
