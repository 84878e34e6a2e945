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
  set clock_pin [$gate findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect $feed
  return $feed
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

# Level whose leads lie nearest the window
# A late SRAM clock takes from the hold window of its inputs, so a level that leads at the fast
# corner is kept if there is one.
proc nearest_sram_gate_level {leads min_lead max_lead min_fast_lead} {
  set best ""
  set best_distance inf
  dict for {level figures} $leads {
    lassign $figures lead fast_lead
    set distance [expr {$lead < $min_lead ? $min_lead - $lead : max(0.0, $lead - $max_lead)}]
    if {$fast_lead < $min_fast_lead} {
      set distance [expr {$distance + 1000.0 + $min_fast_lead - $fast_lead}]
    }
    if {$distance < $best_distance} {
      set best $level
      set best_distance $distance
    }
  }
  return $best
}

# Move each gate up or down the tree until its SRAM is clocked a little ahead of the registers
# A level holds when the SRAM's clock pin leads the mean register arrival by min_lead to max_lead ps
# at the slow corner and by min_fast_lead ps or more at the fast corner, where hold is checked.
# Where neither of two neighbouring levels holds, the gate takes the nearer of the two.
proc balance_sram_gates {attached clock min_lead max_lead min_fast_lead levels} {
  set level_of {}
  set leads {}
  dict for {inst entry} $attached {
    dict set level_of $inst $levels
  }
  set settled {}
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    lassign [register_arrivals $clock] mean fast_mean
    puts [format "sram clocks: round %d, registers of %s at %.1f ps (slow) and %.1f ps (fast) on average" \
      $round $clock $mean $fast_mean]
    set moved 0
    dict for {inst entry} $attached {
      if {[dict exists $settled $inst]} continue
      lassign $entry gate root leaf
      set pin [get_pins "[$inst getName]/clk"]
      set lead [expr {$mean - [get_property $pin arrival_max_rise]}]
      set fast_lead [expr {$fast_mean - [get_property $pin arrival_min_rise]}]
      set level [dict get $level_of $inst]
      dict set leads $inst $level [list $lead $fast_lead]
      puts [format "sram clocks: round %d, %s at level %d leads by %.1f ps (slow) and %.1f ps (fast)" $round \
        [$inst getName] $level $lead $fast_lead]
      set next $level
      if {($lead < $min_lead || $fast_lead < $min_fast_lead) && $level < 8} {
        set next [expr {$level + 1}]
      } elseif {$lead > $max_lead && $level > 1} {
        set next [expr {$level - 1}]
      }
      if {$next == $level} {
        dict set settled $inst 1
        continue
      }
      if {[dict exists $leads $inst $next]} {
        set level [nearest_sram_gate_level [dict get $leads $inst] $min_lead $max_lead $min_fast_lead]
        dict set settled $inst 1
      } else {
        set level $next
      }
      if {$level != [dict get $level_of $inst]} {
        set_sram_gate_level $inst $gate $leaf $level
        dict set level_of $inst $level
        incr moved
      }
    }
    if {$moved == 0} break
  }
  if {$moved} {
    error "sram clocks: the gate levels did not settle"
  }
  return $level_of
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
