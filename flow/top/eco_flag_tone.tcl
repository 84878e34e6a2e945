# FLAG_TONE metal-only ECO

source $::env(FLOW_DIR)/common.tcl

# Open the finished top from its own folder, and write into the ECO's
set results $::env(ECO_START_RESULTS)
open_stage 9_finish
set start_def $results/9_finish.def
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

# Record every cell's master and place, and every net's pins
# A DEF knows no LOCKED status: the database's LOCKED cells come back from it as FIRM.
proc cell_places {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set status [string map {LOCKED FIRM} [$inst getPlacementStatus]]
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $status]
  }
  return $cells
}

proc net_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $nets
}
set cells_before [cell_places]
set pins_before [net_pins]

# Note what a DEF does not carry: LOCKED cells and dont_touch marks
set locked_cells {}
set untouchable_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    lappend locked_cells [$inst getName]
  }
  if {[$inst isDoNotTouch]} {
    lappend untouchable_cells [$inst getName]
  }
}
set untouchable_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend untouchable_nets [$net getName]
  }
}

# Time the start database's extracted wires as the finish stage does
# The read-data register's D pin is timed again on the ECO's layout, against these figures.
proc endpoint_slacks {register name} {
  global reports
  set endpoint [get_pins -of_objects [get_cells $register] -filter "name == D"]
  set slacks {}
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set file $reports/$name.$corner.$check.rpt
      report_checks -to $endpoint -path_delay $delay -scenes $corner -fields {slew capacitance} -digits 1 > $file
      set handle [open $file]
      set found [regexp -line {^\s*(-?[0-9.]+)\s+slack} [read $handle] -> slack]
      close $handle
      if {!$found} {
        error "eco: no $check slack at the $corner corner in $file"
      }
      dict set slacks $corner $check $slack
    }
  }
  return $slacks
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
set_propagated_clock [all_clocks]
set extract_args [expr {[info exists ::env(EXTRACT_TIMING_ARGS)] ? $::env(EXTRACT_TIMING_ARGS) : ""}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args
set worst_before [list [sta::worst_slack -max] [sta::worst_slack -min]]

# Index the registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [string map {\\ {}} [$inst getName]] $inst
  }
}

proc registers_named {pattern} {
  global registers
  set found [dict values [dict filter $registers key $pattern]]
  if {![llength $found]} {
    error "eco: no register matches $pattern"
  }
  return $found
}

proc register_named {pattern} {
  set found [registers_named $pattern]
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $pattern, where one is needed"
  }
  lindex $found 0
}

# Output pin of a register, and whether it gives the stored value inverted
proc register_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list $iterm [expr {[[$iterm getMTerm] getName] eq "QN"}]]
    }
  }
  error "eco: register [$inst getName] has no output"
}

# Logic function of a cell's output pin, as a Tcl expression over its input pins
proc pin_function {master pin} {
  global functions
  set key $master/$pin
  if {![info exists functions($key)]} {
    set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
    if {$lib_pin eq ""} {
      error "eco: no Liberty pin $master/$pin"
    }
    set text [string trim [get_property $lib_pin function]]
    if {$text eq "1"} {
      set functions($key) {$mask}
    } elseif {$text eq "0"} {
      set functions($key) 0
    } else {
      set functions($key) [regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {! ~ * & + |} $text] {$value(&)}]
    }
  }
  return $functions($key)
}

# Simulate the logic between registers on bit-parallel patterns
# Each net's value is an integer whose bits are the patterns. Named registers take the patterns of
# an exhaustive count, and every other register, port and macro output takes random bits.
proc random_bits {} {
  global pattern_count
  set bits 0
  for {set filled 0} {$filled < $pattern_count} {incr filled 30} {
    set bits [expr {($bits << 30) | int(rand() * (1 << 30))}]
  }
  expr {$bits & ((1 << $pattern_count) - 1)}
}

proc start_patterns {named} {
  global pattern_count mask stored net_value
  set pattern_count [expr {1 << [llength $named]}]
  set mask [expr {(1 << $pattern_count) - 1}]
  array unset stored
  array unset net_value
  set index 0
  foreach inst $named {
    set period [expr {1 << $index}]
    set bits [expr {((1 << $period) - 1) << $period}]
    for {set width [expr {2 * $period}]} {$width < $pattern_count} {set width [expr {2 * $width}]} {
      set bits [expr {$bits | ($bits << $width)}]
    }
    set stored($inst) $bits
    incr index
  }
}

proc register_bits {inst} {
  global stored
  if {![info exists stored($inst)]} {
    set stored($inst) [random_bits]
  }
  return $stored($inst)
}

proc net_bits {net} {
  global net_value mask
  if {[info exists net_value($net)]} {
    return $net_value($net)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bits [random_bits]
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lassign [register_output $inst] output inverted
      set bits [register_bits $inst]
      if {$inverted} {
        set bits [expr {~$bits & $mask}]
      }
    } elseif {![string match CORE* [$master getType]]} {
      set bits [random_bits]
    } else {
      array unset value
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        set value([[$iterm getMTerm] getName]) [expr {$input eq "NULL" ? [random_bits] : [net_bits $input]}]
      }
      set bits [expr "([pin_function [$master getName] [[$driver getMTerm] getName]]) & \$mask"]
    }
  }
  set net_value($net) $bits
}

# Exhaustive patterns of named registers, as a product of the stored values
proc all_of {insts} {
  global mask
  set bits $mask
  foreach inst $insts {
    set bits [expr {$bits & [register_bits $inst]}]
  }
  return $bits
}

# Patterns on which the address registers hold a given address
proc address_bits {registers address} {
  global mask
  set bits $mask
  for {set bit 0} {$bit < [llength $registers]} {incr bit} {
    set stored_bits [register_bits [lindex $registers $bit]]
    set bits [expr {$bits & ((($address >> $bit) & 1) ? $stored_bits : ~$stored_bits)}]
  }
  return $bits
}

# Find the read-data register of bit 15 and the registers whose values the fix reads
set data_register [register_named {u_ring_node.ring_out_data\[15\]*}]
set data_pin [$data_register findITerm D]
set old_bit [$data_pin getNet]
set address_registers [lmap bit {0 1 2 3 4 5 6 7} {register_named "u_ring_node.frame_address\\\[$bit\\\]*"}]
set select_registers [lmap name {u_ring_node.word_valid u_ring_node.expect_data u_ring_node.frame_target
  u_ring_node.frame_read u_ring_reset_sync.second_stage} {register_named $name*}]
set flag_register [register_named {u_status_handshake.snapshot\[3\]*}]
puts "eco: read-data register [$data_register getName], D on [$old_bit getName]"
set slacks_before [endpoint_slacks [$data_register getName] eco_flag_tone_start]
puts "eco: flagged bit register [$flag_register getName]"

# Simulate the read mux of every bit
# The ring node serves a read when the word is data of a frame for this node that reads, and the
# ring side is out of reset. Address 0x03 is the FLAG_TONE register.
start_patterns [concat $address_registers $select_registers]
set read_bits [all_of $select_registers]
set address_bits [address_bits $address_registers 3]
foreach inst [registers_named {u_ring_node.ring_out_data\[*}] {
  net_bits [[$inst findITerm D] getNet]
}

# Collect the nets that carry the read select and the address decode, in either sense
proc matching_nets {bits} {
  global net_value mask
  set found {}
  foreach net [array names net_value] {
    if {$net_value($net) == $bits} {
      lappend found [list $net 0]
    } elseif {$net_value($net) == (~$bits & $mask)} {
      lappend found [list $net 1]
    }
  }
  return $found
}
set read_nets [matching_nets $read_bits]
set address_nets [matching_nets $address_bits]
foreach {label candidates} [list "read select" $read_nets "address 0x03" $address_nets] {
  if {![llength $candidates]} {
    error "eco: no net in the read mux carries the $label"
  }
  puts "eco: $label on [join [lmap entry $candidates {
    string cat [[lindex $entry 0] getName] [expr {[lindex $entry 1] ? " (inverted)" : ""}]
  }] {, }]"
}

# Follow the flagged bit through buffers and inverters
lassign [register_output $flag_register] output inverted
set flag_nets [list [list [$output getNet] $inverted]]
for {set index 0} {$index < [llength $flag_nets]} {incr index} {
  lassign [lindex $flag_nets $index] net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend outputs $pin
      }
    }
    if {[llength $outputs] != 1} continue
    set output [lindex $outputs 0]
    set function [pin_function [$master getName] [[$output getMTerm] getName]]
    set input "\$value([[$iterm getMTerm] getName])"
    if {$function eq $input} {
      lappend flag_nets [list [$output getNet] $inverted]
    } elseif {$function eq "~$input"} {
      lappend flag_nets [list [$output getNet] [expr {!$inverted}]]
    }
  }
}
puts "eco: flagged bit on [join [lmap entry $flag_nets {string cat [[lindex $entry 0] getName] \
  [expr {[lindex $entry 1] ? " (inverted)" : ""}]}] {, }]"

# Find the free spares, by cluster
# A spare is free while every input sits on its cluster's tie nets and no output is connected.
set clusters {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set cluster ""
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set free 0
    } elseif {[$iterm isInputSignal] && $net ne "NULL"} {
      if {[regexp {^spare_(.+)_low$} [$net getName] -> name]} {
        set cluster $name
      } elseif {![string match spare_*_high [$net getName]]} {
        set free 0
      }
    }
  }
  if {$cluster eq "" || [[$inst getMaster] isSequential]} continue
  dict lappend clusters $cluster [list $inst $free]
}
if {![dict size $clusters]} {
  error "eco: no spare cells in the database"
}

# Take the cluster that holds the cells of the fix with the least wire to the pins it joins
# The fix is the read-data bit ORed with the flagged bit on a read of 0x03:
#   inverter: complement of the old bit
#   OR2: complement of the read of 0x03, from the complements of the select and the decode
#   OAI22: new bit = NOT(old complement AND (read complement OR flag complement))
# A signal found only in its true sense takes one more inverter, or a NOR2 with its other input
# left on the tie net. The wire is counted as the distance from the cluster's center to the nearest
# pin of each net, because the decode net is driven by a small gate that has several loads.
lassign [$data_pin getAvgXY] found anchor_x anchor_y
proc distance_to {net x y} {
  set best inf
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $best
}

proc nearest_sense {candidates x y} {
  set best ""
  foreach entry $candidates {
    lassign $entry net inverted
    set distance [distance_to $net $x $y]
    set score [expr {$distance + ($inverted ? 0 : 1e9)}]
    if {$best eq "" || $score < [lindex $best 2]} {
      set best [list $net $inverted $score]
    }
  }
  lrange $best 0 1
}

set plan ""
dict for {cluster entries} $clusters {
  set free_cells {}
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    lassign $entry inst free
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    if {$free} {
      dict lappend free_cells [lindex [split [[$inst getMaster] getName] _] 0] $inst
    }
  }
  set center_x [expr {$sum_x / [llength $entries]}]
  set center_y [expr {$sum_y / [llength $entries]}]
  set read [nearest_sense $read_nets $center_x $center_y]
  set address [nearest_sense $address_nets $center_x $center_y]
  set flag [nearest_sense $flag_nets $center_x $center_y]
  set inverters [expr {1 + ![lindex $read 1] + ![lindex $address 1] + ![lindex $flag 1]}]
  set inverter_cells {}
  foreach type {INVx2 NOR2x1} {
    if {[dict exists $free_cells $type]} {
      lappend inverter_cells {*}[dict get $free_cells $type]
    }
  }
  if {![dict exists $free_cells OR2x2] || ![dict exists $free_cells OAI22x1]} continue
  if {[llength $inverter_cells] < $inverters} continue
  set wire [expr {abs($center_x - $anchor_x) + abs($center_y - $anchor_y) + [distance_to $old_bit $center_x $center_y]}]
  foreach entry [list $read $address $flag] {
    set wire [expr {$wire + [distance_to [lindex $entry 0] $center_x $center_y]}]
  }
  if {$plan eq "" || $wire < [lindex $plan 1]} {
    set plan [list $cluster $wire $read $address $flag [lrange $inverter_cells 0 [expr {$inverters - 1}]] \
      [lindex [dict get $free_cells OR2x2] 0] [lindex [dict get $free_cells OAI22x1] 0]]
  }
}
if {$plan eq ""} {
  error "eco: no cluster holds the spares of the fix"
}
lassign $plan cluster wire read address flag inverter_cells or_cell oai_cell
puts [format "eco: cluster %s, %.1f um from its center to the pins it joins" $cluster [expr {$wire / $dbu}]]
set low [$block findNet spare_${cluster}_low]

# Move a spare input from its tie net to a signal
proc take_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {![string match spare_*_low [[$iterm getNet] getName]]} {
    error "eco: [$inst getName]/$pin is not on a tie net"
  }
  $iterm disconnect
  $iterm connect $net
}

proc drive_new_net {inst name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  [$inst findITerm Y] connect $net
  return $net
}

# Give a signal in its complement, through a spare inverter where it is only found true
set used_cells {}
proc complement_of {entry name} {
  global inverter_cells used_cells
  lassign $entry net inverted
  if {$inverted} {
    return $net
  }
  set inst [lindex $inverter_cells [llength $used_cells]]
  lappend used_cells $inst
  take_input $inst A $net
  drive_new_net $inst $name
}

# Lift dont_touch from the cells and nets that the fix rewires
# The marks of the start database are restored on the ECO's database, so the spares keep theirs.
foreach object [concat $inverter_cells [list $or_cell $oai_cell $data_register $old_bit $low] \
  [lmap entry [list $read $address $flag] {lindex $entry 0}]] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
  }
}

# Rewire the spares
set old_complement [complement_of [list $old_bit 0] eco_flag_tone_old_n]
set read_complement [complement_of $read eco_flag_tone_read_n]
set address_complement [complement_of $address eco_flag_tone_address_n]
set flag_complement [complement_of $flag eco_flag_tone_flag_n]

take_input $or_cell A $read_complement
take_input $or_cell B $address_complement
set flag_read [drive_new_net $or_cell eco_flag_tone_select_n]

take_input $oai_cell A1 $old_complement
take_input $oai_cell B1 $flag_read
take_input $oai_cell B2 $flag_complement
set new_bit [drive_new_net $oai_cell eco_flag_tone_bit]
$data_pin disconnect
$data_pin connect $new_bit
lappend used_cells $or_cell $oai_cell

# List the spares that the fix took, for the floorplan check and the integration notes
set handle [open $results/eco_flag_tone.spares w]
puts $handle [join [lmap inst $used_cells {$inst getName}] "\n"]
close $handle

set spares_used {}
foreach inst $used_cells {
  lassign [$inst getLocation] x y
  lappend spares_used [format "%s (%s) at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "eco: spare [lindex $spares_used end]"
}
set data_name [$data_register getName]

# Check the new bit on every read, address and flag pattern
# The old bit's logic is unchanged, so its simulated value stands for the old read mux.
start_patterns [concat $address_registers $select_registers [list $flag_register]]
set flag_read_bits [expr {[all_of [concat $select_registers [list $flag_register]]] & \
  [address_bits $address_registers 3]}]
set expected [expr {[net_bits $old_bit] | $flag_read_bits}]
if {[net_bits $new_bit] != $expected} {
  error "eco: the rewired bit 15 differs from the old bit ORed with the flag on a read of 0x03"
}
puts "eco: bit 15 equals the old bit ORed with the flag on a read of 0x03, on $pattern_count patterns"

# List the nets whose pins changed, and unroute those that lost a pin
# A net that only gained pins keeps its wires, and the router adds a branch to each new pin. Routed
# again from nothing, the decode net of 0x03 came back four times as long, with the slew at its loads
# over the limit.
set pins_after [net_pins]
set touched {}
set unrouted {}
dict for {name pins} $pins_after {
  set before [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
  if {$before eq $pins} continue
  lappend touched $name
  foreach pin $before {
    if {$pin ni $pins} {
      lappend unrouted $name
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      break
    }
  }
}
puts "eco: [llength $touched] nets changed pins: [join $touched {, }]"
puts "eco: [llength $unrouted] of them lost a pin and are unrouted: [join $unrouted {, }]"
set net_list $results/eco_flag_tone.nets
set handle [open $net_list w]
puts $handle [join $touched "\n"]
close $handle
write_def $results/eco_flag_tone.unrouted.def

# Route the changed nets in a session of their own, with every other net held
# The session runs the same router binary with the same thread count, so that no tool is named here.
set route_log [file join [file dirname $reports] logs eco_flag_tone_route.log]
file mkdir [file dirname $route_log]
set env(HELD_DEF_IN) $results/eco_flag_tone.unrouted.def
set env(HELD_DEF_OUT) $results/eco_flag_tone.routed.def
set env(HELD_NETS) $net_list
if {[catch {exec [info nameofexecutable] -no_splash -exit -threads [ord::thread_count] -log $route_log \
  $::env(FLOW_DIR)/eco_route_held.tcl >@ stdout 2>@ stderr} message]} {
  error "eco: the held route failed, see $route_log: $message"
}

# Splice the routed nets into the ECO's DEF
set eco_def $results/eco_flag_tone.def
set scripts [file join [file dirname [file dirname $::env(FLOW_DIR)]] scripts]
puts [exec python3 $scripts/splice_routes.py --base $results/eco_flag_tone.unrouted.def \
  --routed $results/eco_flag_tone.routed.def --nets $net_list --out $eco_def 2>@1]

# Reopen the design from the spliced DEF
# Clearing the session drops the libraries too.
ord::clear
read_libraries
read_abstracts
read_def $eco_def
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
set_propagated_clock [all_clocks]
set_cell_rules
set_wires
set block [ord::get_db_block]

# Compare every cell with the start database
set changes {}
set cells_after [cell_places]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend changes "added $name [lindex $state 0]"
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    lappend changes "resized $name [lindex [dict get $cells_before $name] 0] to [lindex $state 0]"
  } elseif {[dict get $cells_before $name] ne $state} {
    lappend changes "moved $name from [lrange [dict get $cells_before $name] 1 end] to [lrange $state 1 end]"
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changes "removed $name [lindex $state 0]"
  }
}
foreach change $changes {
  puts "eco: $change"
}
puts "eco: [dict size $cells_before] cells in the start, [dict size $cells_after] after, [llength $changes] added, removed, moved or resized"
if {[llength $changes]} {
  error "eco: a metal-only change may add, remove, move or resize no cell"
}

# Check the antenna rules
set antenna_violations [check_antennas -report_file $reports/eco_flag_tone.antenna.rpt]
if {$antenna_violations} {
  error "eco: $antenna_violations antenna violations, see $reports/eco_flag_tone.antenna.rpt"
}

# Restore the LOCKED cells and dont_touch marks of the start database
foreach name $locked_cells {
  [$block findInst $name] setPlacementStatus LOCKED
}
foreach name $untouchable_cells {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $untouchable_nets {
  [$block findNet $name] setDoNotTouch 1
}
puts "eco: [llength $locked_cells] cells LOCKED again, [llength $untouchable_cells] cells and\
  [llength $untouchable_nets] nets dont_touch again"

# Write the database and netlist
# Both are written ahead of extraction, which drops the router's patches.
write_db $results/eco_flag_tone.odb
write_verilog $results/eco_flag_tone.v

# Count the rerouted nets against the start DEF
set compare_status [catch {exec python3 $scripts/count_rerouted.py --start $start_def --result $eco_def --goal 50 \
  --report $reports/eco_flag_tone.rerouted.rpt 2>@1} compare_output]
puts $compare_output
if {$compare_status} {
  error "eco: the rerouted nets are over the goal, or a net was removed"
}

# Check that no clock net moved, so that the clock arrivals stay as signed off
set handle [open $reports/eco_flag_tone.rerouted.rpt]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^rerouted (\S+)$} $line -> name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    error "eco: the rerouted net $name is a clock net or is not in the database"
  }
}
close $handle
puts "eco: no clock net rerouted"

# Extract, then time the changed path at both corners
set extraction_rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/eco_flag_tone.spef
extract_parasitics -ext_model_file $extraction_rules {*}$extract_args
report_stage_timing eco_flag_tone
set slacks [endpoint_slacks $data_name eco_flag_tone]
set worst_after [list [sta::worst_slack -max] [sta::worst_slack -min]]

# Check slew, capacitance and fanout on the changed nets
# A miss here is mended with a spare buffer or another route, never a new cell.
set electrical_file $reports/eco_flag_tone.electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical_file
set handle [open $electrical_file]
set violating {}
foreach line [split [read $handle] "\n"] {
  if {[string match *VIOLATED* $line]} {
    dict set violating [string map {\\ {}} [lindex $line 0]] 1
  }
}
close $handle
set handle [open $net_list]
set changed_nets [split [string trim [read $handle]] "\n"]
close $handle
set worst_slew {0.0 none}
foreach name $changed_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set pin [string map {\\ {}} [$iterm getName]]
    if {[dict exists $violating $pin]} {
      error "eco: $pin on the changed net $name breaks a slew, capacitance or fanout limit, see $electrical_file"
    }
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew $pin]
    }
  }
}

# Merge the cells' and the partition's layouts into the GDS
set gds_files [lmap vt $vt_list {
  string cat $platform/gds/asap7sc7p5t_28_ [dict get $vt_tags $vt] _220121a.gds
}]
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_list {
  lappend lef_files $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
lappend lef_files $kit/lef/$staging_macro.lef $partition_views/join_partition.lef
puts [exec klayout -zz -r $::env(FLOW_DIR)/merge_gds.py \
  -rd tech=$platform/KLayout/asap7.lyt -rd def_file=$eco_def -rd top=$design \
  -rd lefs=[join $lef_files ,] -rd gds=[join $gds_files ,] -rd blocks=$partition_views/join_partition.gds \
  -rd out=$results/eco_flag_tone.gds 2>@1]

# Summarize
regexp {(\d+) nets rerouted} $compare_output -> rerouted
puts "eco: summary"
puts "eco:   spares of cluster $cluster: [join $spares_used {, }]"
puts "eco:   nets rerouted: $rerouted against the goal of at most 50 (list in $reports/eco_flag_tone.rerouted.rpt)"
dict for {corner checks} $slacks {
  puts [format "eco:   changed path at %s: setup slack %s ps (start %s), hold slack %s ps (start %s)" \
    [dict get {slow SS fast FF} $corner] [dict get $checks setup] [dict get $slacks_before $corner setup] \
    [dict get $checks hold] [dict get $slacks_before $corner hold]]
}
puts [format "eco:   whole top: worst setup slack %.1f ps (start %.1f), worst hold slack %.1f ps (start %.1f)" \
  [lindex $worst_after 0] [lindex $worst_before 0] [lindex $worst_after 1] [lindex $worst_before 1]]
puts [format "eco:   worst slew on the changed nets: %.1f ps at %s" {*}$worst_slew]
puts "eco:   cells added, removed, moved or resized: 0"
puts "eco:   run time [expr {[clock seconds] - $stage_start}] s"
