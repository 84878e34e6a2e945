# Top functional ECO: release 1.1 join abort

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/finish_steps.tcl

# Open the released layout with the functional constraints, read as the finish stage reads them
read_libraries
read_db $::env(ECO_START_DB)
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_cell_rules
set_wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set stage eco_abort
set extraction_rules $platform/rcx_patterns.rules
set extract_args [expr {[info exists ::env(EXTRACT_TIMING_ARGS)] ? $::env(EXTRACT_TIMING_ARGS) : ""}]

# Time the released layout as the finish stage does
extract_parasitics -ext_model_file $extraction_rules {*}$extract_args
report_stage_timing ${stage}_before
finish_corner_slack ${stage}_before

# Record the hold slack of every endpoint under the margin of the post-route ECO
set hold_margin 10.0
proc hold_slacks {} {
  set slacks {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $::hold_margin] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}
set start_hold [hold_slacks]
puts "eco: [dict size $start_hold] endpoints under the hold margin of $hold_margin ps in the start layout"

# Take the fill out, so that the new cells find room
set start_time [clock seconds]
set filler_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr filler_count
  }
}
remove_fillers

# Record every start cell's master and place, and every signal net's pins
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}
set start_nets [net_snapshot]
puts "eco: [dict size $start_cells] start cells"

# Track the changes for the incremental global route from here on
global_route -start_incremental

# Commands of the edit file
set new_cells {}
set new_flops {}
set pending_clocks {}
set pending_gates {}
set removed_cells {}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}
proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}
proc eco_add_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}
proc eco_add_cell {name master} {
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "eco: cell $name exists already"
  }

  # Store brackets escaped, as the netlist reader stored the start cells' names
  # A plain bracket reads back as a bus bit, and the parasitics' pins on the cell then match no cell.
  odb::dbInst_create [ord::get_db_block] [find_master $master] [string map {[ \\[ ] \\]} $name]
  lappend ::new_cells $name
}
proc eco_add_flop {name master} {
  eco_add_cell $name $master
  lappend ::new_flops $name
}
proc eco_connect {inst pin net} {
  set iterm [[find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    error "eco: $inst/$pin is connected already"
  }
  $iterm connect [find_net $net]
}
proc eco_disconnect {inst pin} {
  [[find_inst $inst] findITerm $pin] disconnect
}
proc eco_hang_clock {inst siblings} {
  lappend ::pending_clocks $inst $siblings
}
proc eco_add_gate {name master output enable siblings} {
  eco_add_cell $name $master
  eco_connect $name GCLK $output
  eco_connect $name ENA $enable
  lappend ::pending_gates $name $siblings
}
proc eco_remove_cell {name} {
  set inst [find_inst $name]
  set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
  lappend ::removed_cells "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}
proc eco_remove_register {name} {
  set inst [find_inst $name]
  set scan_in [[$inst findITerm SI] getNet]
  set scan_out [[$inst findITerm QN] getNet]
  foreach iterm [$scan_out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $scan_in
    }
  }
  eco_remove_cell $name
}

# Apply the cone difference
source $::env(ECO_EDITS)
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed by the edit file"

# Place each new cell at the middle of the placed cells that it connects to, three times so that chains settle
proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc place_by_neighbours {names} {
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set others [$net getITerms]
      if {[llength $others] > 40} continue
      foreach other $others {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
        lappend points [cell_center $neighbour]
      }
    }
    if {![llength $points]} continue
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach pass {1 2 3} {
  place_by_neighbours $new_cells
}
foreach name $new_cells {
  if {![[$block findInst $name] isPlaced]} {
    error "eco: $name connects to no placed cell"
  }
}

# Pick the cell of a list that is nearest to a cell
proc nearest {inst names} {
  lassign [cell_center $inst] x y
  set best ""
  set best_distance inf
  foreach name $names {
    set other [[ord::get_db_block] findInst $name]
    if {$other eq "NULL"} continue
    lassign [cell_center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no cell of [llength $names] candidates for [$inst getName]"
  }
  return $best
}

# Hang the new clock sinks on the leaf net of the nearest sibling, and move each new flop beside that
# sibling, so that the leaf's wire keeps its reach; a start register that changes its enable stays in place
# A flop placed by its data alone landed 150 um from its leaf, and the leaf's clock edge at its far
# sinks then missed the sign-off command's slew bar. The copied logic is placed again around the flops.
set leaf_sinks {}
set moved_flops {}
foreach {name siblings} $pending_clocks {
  set inst [$block findInst $name]
  set sibling [nearest $inst $siblings]
  dict lappend leaf_sinks [[[$sibling findITerm CLK] getNet] getName] $inst
  if {$name in $new_flops} {
    $inst setLocation {*}[$sibling getLocation]
    $inst setPlacementStatus PLACED
    lappend moved_flops $name
  }
}
foreach pass {1 2} {
  place_by_neighbours [lmap name $new_cells { expr {$name in $moved_flops ? [continue] : $name} }]
}

# Buffer the new sinks of a leaf where its own driver would reach them badly
# - Three or more new sinks near a clock gate's own output get a leaf buffer of their own: a gate drives
#   its few sinks with no tree, and five more sinks there slowed its clock edge past the sign-off command's
#   bar at every one of them.
# - A start register that changes its enable stays in place, and may lie far from every sink of the leaf
#   that it joins (150 um in release 1.1, across a partition). Such sinks are grouped by distance, and each
#   group gets a leaf buffer among its sinks, fed from the near leaf buffer or else from the leaf, as the
#   released tree fed its own far leaf buffers; the long wire then ends at one buffer input.
set leaf_buffer_master BUFx4_ASAP7_75t_$primary_tag
set leaf_buffers 0
set far_reach [expr {30 * [$block getDbUnitsPerMicron]}]
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc centroid {points} {
  list [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points])}] \
    [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points])}]
}
proc add_leaf_buffer {input sinks} {
  global block leaf_buffers leaf_buffer_master
  incr leaf_buffers
  set buffer_name abort_clock_buffer_$leaf_buffers
  eco_add_cell $buffer_name $leaf_buffer_master
  set leaf_net [odb::dbNet_create $block abort_clock_leaf_$leaf_buffers]
  $leaf_net setSigType CLOCK
  set buffer [$block findInst $buffer_name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $leaf_net

  # Place it among its sinks, which the legalizer then settles with the other new cells
  $buffer setLocation {*}[centroid [lmap inst $sinks { cell_center $inst }]]
  $buffer setPlacementStatus PLACED
  return $leaf_net
}
dict for {net_name sinks} $leaf_sinks {
  set net [$block findNet $net_name]
  set driver ""
  set anchors {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
    lappend anchors [cell_center [$iterm getInst]]
  }

  # Split the new sinks into those near the leaf and groups of far ones, joined within the reach
  set near {}
  set groups {}
  foreach inst $sinks {
    set point [cell_center $inst]
    if {[tcl::mathfunc::min {*}[lmap anchor $anchors { distance $anchor $point }]] <= $far_reach} {
      lappend near $inst
      continue
    }
    set joined -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      foreach member [lindex $groups $index] {
        if {[distance [cell_center $member] $point] <= $far_reach} {
          set joined $index
          break
        }
      }
      if {$joined >= 0} break
    }
    if {$joined >= 0} {
      lset groups $joined [concat [lindex $groups $joined] [list $inst]]
    } else {
      lappend groups [list $inst]
    }
  }

  set feed $net
  if {[string match ICG* $driver] && [llength $near] >= 3} {
    set feed [add_leaf_buffer $net $near]
  }
  foreach inst $near {
    [$inst findITerm CLK] connect $feed
    puts "eco: [$inst getName] clocked from [$feed getName] beside the sinks of $net_name"
  }
  foreach group $groups {
    set target [add_leaf_buffer $feed $group]
    foreach inst $group {
      [$inst findITerm CLK] connect $target
      puts "eco: [$inst getName] clocked from [$target getName], far from the sinks of $net_name"
    }
  }
}
puts "eco: $leaf_buffers leaf buffers for new sinks"
foreach {name siblings} $pending_gates {
  set inst [$block findInst $name]
  set sibling [nearest $inst $siblings]
  [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
  puts "eco: gate $name clocked from [[[$sibling findITerm CLK] getNet] getName] beside [$sibling getName]"
}

# Follow a scan net through buffers and inverters to the next scan input
proc scan_successor {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
          lappend found [list flop $inst]
        } elseif {[string match scan_in* $pin] && [[$inst getMaster] isBlock]} {
          lappend found [list block $inst $pin]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master] && [llength [$inst getITerms]] <= 4} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Trace every chain from its scan input, counting the top's flops on it
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < 9} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set blocks {}
    for {set step 0} {$step < 100000} {incr step} {
      set found [scan_successor $net]
      if {[llength $found] != 1} {
        error "scan: chain $chain has [llength $found] successors after [llength $flops] flops"
      }
      lassign [lindex $found 0] kind object pin
      if {$kind eq "port"} break
      if {$kind eq "flop"} {
        lappend flops [$object getName]
        set net [[$object findITerm QN] getNet]
      } else {
        lappend blocks [$object getName]
        set net [[$object findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
    }
    dict set chains $chain [list $flops $blocks]
  }
  return $chains
}
set chains [trace_chains]
foreach {chain content} $chains {
  puts "scan: chain $chain, [llength [lindex $content 0]] top flops, through [llength [lindex $content 1]] partitions"
}

# Stitch each new flop ahead of the nearest flop of its clock's chains
# The new flop takes the net that fed that flop's scan input, and feeds it from its own output.
set stitched {}
foreach name $new_flops {
  set inst [$block findInst $name]
  set clock [clock_port [$inst findITerm CLK]]
  set candidates {}
  foreach {chain content} $chains {
    if {($clock eq "ring_clk") != ($chain == 8)} continue
    foreach flop [lindex $content 0] {
      if {[dict exists $start_cells $flop]} {
        lappend candidates $flop
      }
    }
  }
  if {$clock ni {clk ring_clk}} {
    error "scan: $name has clock '$clock'"
  }
  # Prefer a flop on the same clock leaf, whose scan input then keeps its hold margin
  set leaf [[$inst findITerm CLK] getNet]
  set same_leaf [lmap flop $candidates {
    expr {[[[$block findInst $flop] findITerm CLK] getNet] eq $leaf ? $flop : [continue]}
  }]
  set next [nearest $inst [expr {[llength $same_leaf] ? $same_leaf : $candidates}]]
  set scan_in [$next findITerm SI]
  set feed [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $feed
  $scan_in connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  lappend stitched "$name ahead of [$next getName] ($clock)"
  puts "scan: $name stitched ahead of [$next getName] on the $clock chain"
}
set chains [trace_chains]
set chain_lengths {}
set top_flops {}
foreach {chain content} $chains {
  lappend chain_lengths "chain $chain: [llength [lindex $content 0]] top flops, through [llength [lindex $content 1]] partitions"
  lappend top_flops [llength [lindex $content 0]]
  puts "scan: [lindex $chain_lengths end]"
}

# Report the lengths as the stitching stage does, for the scan shift check
puts "scan: [tcl::mathop::+ {*}$top_flops] top flops in chains of [join $top_flops {, }]"

# Unroute every net whose pins changed since a snapshot, and route them
# A pin without an access point (DRT-1231) can stop the router on nets that were not touched;
# their wires are taken out as well and the route is run again.
proc route_changed {snapshot round} {
  global reports stage
  set block [ord::get_db_block]
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [net_pins $net]} {
      lappend rerouted $name
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco: round $round, [llength $rerouted] nets to route"
  global_route -end_incremental -congestion_report_file $reports/$stage.$round.congestion.rpt
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/$stage.$round.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7} message]} {
      break
    }
    set stuck [lsort -unique [regexp -all -inline {net \S+} $message]]
    if {$attempt > 2 || ![string match *1231* $message] || ![llength $stuck]} {
      error "eco: detailed route failed: $message"
    }
    foreach {word name} [join $stuck] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted $name
      }
    }
    puts "eco: route again after DRT-1231 on [llength $stuck] nets"
  }
  return $rerouted
}

# Lock the start cells and keep their sizes until the route ends, so that only new cells move or change
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} continue
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
proc unlock_start {} {
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
  }
}

detailed_placement
set rerouted [route_changed $start_nets 1]

# Time the routed change on extracted wires
extract_parasitics -ext_model_file $extraction_rules {*}$extract_args
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "eco: after the edit, setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" $setup $hold $electrical]
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/$stage.edit.hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/$stage.edit.setup.rpt

# Repair slew, capacitance and fanout, then setup at the slow corner
# The start cells keep their sizes, so the repair only adds buffers or sizes new cells.
set round 1
if {$setup < 0 || $electrical > 0} {
  incr round
  set snapshot [net_snapshot]
  global_route -start_incremental
  repair_design
  if {$setup < 0} {
    repair_timing -setup
  }
  detailed_placement
  lappend rerouted {*}[route_changed $snapshot $round]
  extract_parasitics -ext_model_file $extraction_rules {*}$extract_args
}

# Pad each hold miss on extracted wires with buffers ahead of its endpoint, and route again
# The router's hold repair times on its own wire estimates, on which hundreds of unchanged scan
# inputs read as violations, so only endpoints that fail on extracted wires get buffers. An endpoint
# that the ECO made worse keeps the post-route ECO's margin of 10 ps, because sign-off's extraction
# read one of them 3.8 ps worse than this one. Endpoints as the start left them stay as they are.
proc hold_misses {} {
  set found {}
  dict for {endpoint slack} [hold_slacks] {
    if {$slack < 0 || ![dict exists $::start_hold $endpoint] || $slack < [dict get $::start_hold $endpoint] - 0.5} {
      lappend found $endpoint $slack
    }
  }
  return $found
}
set hold_buffers 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set misses [hold_misses]
  if {![llength $misses]} break
  incr round
  set snapshot [net_snapshot]
  global_route -start_incremental
  foreach {endpoint slack} $misses {
    set separator [string last / $endpoint]
    set inst [find_inst [string range $endpoint 0 [expr {$separator - 1}]]]
    set iterm [$inst findITerm [string range $endpoint [expr {$separator + 1}] end]]
    set count [expr {max(1, min(6, int(ceil(($hold_margin - $slack) / 10.0))))}]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    puts [format "eco: hold %.1f ps at %s, %d buffers" $slack $endpoint $count]
    for {set index 0} {$index < $count} {incr index} {
      set source [$iterm getNet]
      set name eco_hold_[incr hold_buffers]
      set buffer [odb::dbInst_create $block [find_master BUFx2_ASAP7_75t_R] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set iterm [$buffer findITerm A]
    }
    $inst setDoNotTouch $keep
  }
  detailed_placement
  lappend rerouted {*}[route_changed $snapshot $round]
  extract_parasitics -ext_model_file $extraction_rules {*}$extract_args
}
if {[llength [hold_misses]]} {
  puts "eco: hold misses left after the padding: [hold_misses]"
}

# List the cells that were added, resized, moved or removed
set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells $name]} {
    lappend changes "added $name $master"
    continue
  }
  set start [dict get $start_cells $name]
  if {[lindex $start 0] ne $master} {
    lappend changes "resized $name [lindex $start 0] to $master"
  } elseif {[lrange $start 1 2] ne [$inst getLocation]} {
    lappend changes "moved $name $master"
  }
}
foreach entry $removed_cells {
  lappend changes "removed $entry"
}
check_antennas -report_file $reports/$stage.antenna.rpt
check_placement -verbose
unlock_start

# Fill again, write the layout, netlist, parasitics and GDS as the finish stage does
finish_fill
finish_write $stage
finish_extract $stage

# Report the changes
set rerouted [lsort -unique $rerouted]
set report [open $reports/$stage.changes.rpt w]
puts $report "start: $::env(ECO_START_DB)"
puts $report "edits: $::env(ECO_EDITS)"
puts $report "[llength [lsearch -all $changes added*]] cells added, [llength [lsearch -all $changes removed*]] removed,\
  [llength [lsearch -all $changes resized*]] resized, [llength [lsearch -all $changes moved*]] moved"
puts $report "$filler_count fillers taken out before placement and the rows filled again after routing"
puts $report "[llength $rerouted] nets rerouted"
puts $report [join $chain_lengths "\n"]
puts $report [join $stitched "\n"]
puts $report [join $changes "\n"]
puts $report "rerouted: [join $rerouted { }]"
close $report
puts "eco: [llength [lsearch -all $changes added*]] cells added, [llength [lsearch -all $changes removed*]] removed,\
  [llength [lsearch -all $changes resized*]] resized, [llength [lsearch -all $changes moved*]] moved,\
  [llength $rerouted] nets rerouted"

finish_gds $stage
puts "eco: stage took [expr {[clock seconds] - $start_time}] s after the start layout's timing"
