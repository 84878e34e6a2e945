# Scan chain lengths and polarity from a netlist

# Arguments: netlist, report to write, then pairs of block cell and its own chain report
if {[llength $argv] < 2 || [llength $argv] % 2} {
  puts stderr "usage: scan_chains.tcl NETLIST REPORT \[BLOCK_CELL BLOCK_REPORT\].."
  exit 2
}
set argv [lassign $argv netlist report]
set blocks [dict create {*}$argv]

proc fail {message} {
  puts stderr "scan chains: FAIL, $message"
  exit 1
}

# Read a block's chains: chain, length, polarity and the block's own flops
set block_chains {}
dict for {cell file} $blocks {
  if {[catch {open $file} channel]} {
    fail "cannot read the chains of $cell from $file"
  }
  foreach line [split [string trim [read $channel]] "\n"] {
    if {![regexp {^(\d+) (\d+) ([01]) \d+$} $line -> chain length inverting]} {
      fail "unparsed line in $file: $line"
    }
    dict set block_chains $cell $chain [list $length $inverting]
  }
  close $channel
}

# Read the netlist without comments
if {[catch {open $netlist} channel]} {
  fail "cannot read $netlist"
}
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text
puts "scan chains: read $netlist"

proc net_name {expression} {
  set expression [string trim $expression]
  if {[string index $expression 0] eq "\\"} {
    set expression [string trim [string range $expression 1 end]]
  }
  return $expression
}

# Split a connection into bits, most significant first
proc net_bits {expression width} {
  set expression [string trim $expression]
  if {[regexp {^\{(.*)\}$} $expression -> items]} {
    return [lmap item [split $items ,] {net_name $item}]
  }
  set name [net_name $expression]
  if {$width == 1} {
    return [list $name]
  }
  if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name -> base high low]} {
    set name $base
  } else {
    lassign [list [expr {$width - 1}] 0] high low
  }
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Find each net's driver among cell outputs, block scan outputs and assignments
# Cells are known by the kit's pin names, so a driver on any other pin is not followed.
set output_pins {Y QN Q GCLK CON SN H L}
set drivers {}
set scan_width 0
set instances 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^output\s+(?:wire\s+)?\[(\d+):(\d+)\]\s*scan_out$} $statement -> high low]} {
    set scan_width [expr {$high - $low + 1}]
    continue
  }
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
    dict set drivers [net_name $target] [list assign [net_name $source] {}]
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell name body]} continue
  if {$cell in {module input output inout wire reg assign}} continue
  incr instances
  set name [net_name $name]
  set pins {}
  foreach {match pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
    dict set pins $pin $expression
  }
  if {[dict exists $block_chains $cell]} {
    set chains [dict size [dict get $block_chains $cell]]
    set bit [expr {$chains - 1}]
    foreach net [net_bits [dict get $pins scan_out] $chains] {
      dict set drivers $net [list block $name $cell $bit [lindex [net_bits [dict get $pins scan_in] $chains] \
        [expr {$chains - 1 - $bit}]]]
      incr bit -1
    }
    continue
  }
  dict for {pin expression} $pins {
    if {$pin in $output_pins && [string trim $expression] ne ""} {
      dict set drivers [net_name $expression] [list cell $name $cell $pins]
    }
  }
}
if {$scan_width == 0} {
  fail "$netlist declares no scan_out bus"
}
puts "scan chains: $instances instances, $scan_width chains"

# Walk each chain back from its scan output to its scan input
set output [open $report w]
for {set chain 0} {$chain < $scan_width} {incr chain} {
  set net "scan_out\[$chain\]"
  set flops 0
  set own 0
  set passed {}
  set segment 0
  set inverting 0
  set buffers 0
  set seen {}
  while {$net ne "scan_in\[$chain\]"} {
    if {[dict exists $seen $net]} {
      fail "chain $chain loops at net $net"
    }
    dict set seen $net 1
    if {[regexp {^scan_in\[} $net]} {
      fail "chain $chain reaches $net"
    }
    if {![dict exists $drivers $net]} {
      fail "chain $chain is broken: net $net has no driver that a chain can pass ($flops flops from the end)"
    }
    set driver [dict get $drivers $net]
    switch [lindex $driver 0] {
      assign {
        set net [lindex $driver 1]
      }
      block {
        lassign $driver kind name cell bit source
        lassign [dict get $block_chains $cell $bit] length block_inverting
        incr flops $length
        set inverting [expr {$inverting ^ $block_inverting}]
        if {$segment} {
          set passed [linsert $passed 0 "$segment flops"]
          set segment 0
        }
        set passed [linsert $passed 0 $name]
        set net $source
      }
      cell {
        lassign $driver kind name cell pins
        if {[regexp {^SDF} $cell] && [dict exists $pins SI] && [dict exists $pins QN]} {
          incr flops
          incr own
          incr segment
          set inverting [expr {!$inverting}]
          set net [net_name [dict get $pins SI]]
        } elseif {[regexp {^(BUF|HB)} $cell]} {
          incr buffers
          set net [net_name [dict get $pins A]]
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
          incr buffers
          set inverting [expr {!$inverting}]
          set net [net_name [dict get $pins A]]
        } else {
          fail "chain $chain is broken: net $net is driven by $name ($cell), $flops flops from the end"
        }
      }
    }
  }
  puts $output "$chain $flops $inverting $own"
  puts [format "scan chains: chain %d has %d flops (%d of this level) and %d buffers or inverters, scan_out %s" \
    $chain $flops $own $buffers [expr {$inverting ? "inverted" : "true"}]]
  if {[llength $passed]} {
    if {$segment} {
      set passed [linsert $passed 0 "$segment flops"]
    }
    puts "scan chains: chain $chain runs through [join $passed {, }]"
  }
}
close $output
puts "scan chains: wrote $report"
