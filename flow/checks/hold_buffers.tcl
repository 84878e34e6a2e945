# Hold buffers on estimate write data and input ports

set db_file $::env(HOLD_DB)
set out_file $::env(HOLD_OUT)
set hold_pattern {^hold[0-9]+$}

proc fail {message} {
  puts "hold buffers: FAIL, $message"
  exit 1
}

if {![file readable $db_file] || [file size $db_file] == 0} {
  fail "cannot read $db_file"
}
read_db $db_file
set block [ord::get_db_block]
puts "hold buffers: read $db_file"

# Registers, clock gates and SRAMs end a path, and every other cell passes it on
proc kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
    return register
  }
  return logic
}

proc is_hold {inst} {
  regexp $::hold_pattern [$inst getName]
}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Most hold buffers on one path from an estimate SRAM's read data to a net, or -1 without such a path
proc from_read_data {net} {
  global reach
  set key [$net getId]
  if {[info exists reach($key)]} {
    return $reach($key)
  }
  set reach($key) -1
  set source [driver $net]
  if {$source eq "NULL"} {
    return -1
  }
  set inst [$source getInst]
  set type [kind $inst]
  set value -1
  if {$type eq "macro"} {
    if {[string match u_estimates.* [$inst getName]] && [string match rd_out* [[$source getMTerm] getName]]} {
      set value 0
    }
  } elseif {$type eq "logic"} {
    foreach iterm [signal_inputs $inst] {
      set value [expr {max($value, [from_read_data [$iterm getNet]])}]
    }
    if {$value >= 0 && [is_hold $inst]} {
      incr value
    }
  }
  set reach($key) $value
  return $value
}

# Hold buffers in the cone between the read data and one net
proc cone_holds {net} {
  global cone_seen
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $cone_seen [$current getId]]} continue
    dict set cone_seen [$current getId] 1
    if {[from_read_data $current] < 0} continue
    set inst [[driver $current] getInst]
    if {[kind $inst] ne "logic"} continue
    if {[is_hold $inst]} {
      lappend found [$inst getName]
    }
    foreach iterm [signal_inputs $inst] {
      lappend pending [$iterm getNet]
    }
  }
  return $found
}

set out [open $out_file w]

# Count the hold buffers on each estimate bank's write data
set banks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_estimates.* [$inst getName]]} continue
  incr banks
  set bits 0
  set reached 0
  set padded 0
  set deepest 0
  set cone_seen {}
  set holds {}
  foreach iterm [$inst getITerms] {
    if {![string match wd_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    incr bits
    set depth [from_read_data [$iterm getNet]]
    if {$depth < 0} continue
    incr reached
    set deepest [expr {max($deepest, $depth)}]
    if {$depth > 0} {
      incr padded
    }
    lappend holds {*}[cone_holds [$iterm getNet]]
  }
  set name [string map {\\ {}} [$inst getName]]
  set holds [lsort -unique $holds]
  puts $out [format "write_data\t%s\t%d\t%d\t%d\t%d\t%d" $name $bits $reached $padded $deepest [llength $holds]]
  puts [format "hold buffers: %s, %d of %d write data bits from the read data, %d padded, at most %d on one path, %d in all" \
    $name $reached $bits $padded $deepest [llength $holds]]
}
if {$banks == 0} {
  fail "no estimate SRAMs"
}

# Count the hold buffers between each input port and its first registers
# A cell keeps the most hold buffers on any path to it from the port.
set port_groups {sample_* ^sample_ load_* ^load_ drain_ready ^drain_ready$ ctl_* ^ctl_ rst_n ^rst_n$ scan_in ^scan_in}
set totals {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk scan_en}} continue
  incr ports
  set depth {}
  set holds {}
  set registers {}
  set pending [list [list [$bterm getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net count
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[kind $inst] ne "logic"} {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $registers $pin] || [dict get $registers $pin] < $count} {
          dict set registers $pin $count
        }
        continue
      }
      set reached [expr {$count + [is_hold $inst]}]
      if {[is_hold $inst]} {
        dict set holds [$inst getName] 1
      }
      if {[dict exists $depth [$inst getName]] && [dict get $depth [$inst getName]] >= $reached} continue
      dict set depth [$inst getName] $reached
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $reached]
        }
      }
    }
  }
  set deepest 0
  dict for {pin count} $registers {
    set deepest [expr {max($deepest, $count)}]
  }
  puts $out [format "port\t%s\t%d\t%d\t%d\t%d" [$bterm getName] [dict size $registers] [dict size $depth] \
    [dict size $holds] $deepest]

  # Add the port to its group
  set group other
  foreach {name pattern} $port_groups {
    if {[regexp $pattern [$bterm getName]]} {
      set group $name
      break
    }
  }
  dict update totals $group entry {
    if {![info exists entry]} {
      set entry {0 0 0 1000}
    }
    lassign $entry count holds_in_all most least
    set entry [list [incr count] [expr {$holds_in_all + [dict size $holds]}] [expr {max($most, $deepest)}] \
      [expr {min($least, $deepest)}]]
  }
}
if {$ports == 0} {
  fail "no input ports"
}

# Report each port group
dict for {group entry} $totals {
  lassign $entry count holds_in_all most least
  puts [format "hold buffers: %s, %d ports, %d hold buffers, %d to %d on the path to a first register" \
    $group $count $holds_in_all $least $most]
}
close $out
puts "hold buffers: $ports input ports, wrote $out_file"
