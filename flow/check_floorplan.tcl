# Floorplan and scan check

# Exit with 1 on any failed item and with 2 on anything that cannot be read, so neither passes.

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc item {name pass detail} {
  puts [format "%-4s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
  if {!$pass} {
    incr ::failures
  }
}
proc unreadable {what} {
  puts "FAIL cannot read: $what"
  exit 2
}

# Read the abstracts and the layout
if {$level ni {top partition}} {
  unreadable "CHECK_LEVEL '$level' is neither top nor partition"
}
set platform $::env(PLATFORM_DIR)
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach tag {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lefs {*}[lsort [glob -nocomplain $::env(KIT_DIR)/lef/*.lef]]
if {$level eq "top"} {
  lappend lefs $::env(PARTITION_VIEWS)/join_partition.lef
}
foreach file [concat $lefs [list $def_file]] {
  if {![file readable $file]} {
    unreadable $file
  }
}
foreach lef $lefs {
  read_lef $lef
}
if {[catch {read_def $def_file} message]} {
  unreadable "$def_file: $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
puts "check: $level layout $def_file, die $die_width x $die_height um"

# Take the targets from the flow's own settings
proc top_signal_layer {file} {
  if {![file readable $file]} {
    unreadable $file
  }
  set text [exec cat $file]
  if {[regexp {set signal_layers M\d+-(M\d+)} $text -> layer] || [regexp {set_routing_layers -signal M\d+-(M\d+)} $text -> layer]} {
    return $layer
  }
  unreadable "no signal layer setting in $file"
}
proc outline_for {width height} {
  set ::partition_width $width
  set ::partition_height $height
  uplevel #0 [list source $::root/flow/top/outline.tcl]
}
if {$level eq "top"} {
  set master [$db findMaster join_partition]
  if {$master eq "NULL"} {
    unreadable "no join_partition abstract"
  }
  outline_for [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]
  set layer_setting [top_signal_layer $root/flow/top/common.tcl]
  set layer_target M7
} else {
  outline_for $die_width $die_height
  set layer_setting [top_signal_layer $root/flow/partition/common.tcl]
  set layer_target M6
}
set keepout_size 30.0

# Box helpers, in database units
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}
proc covers {box x0 y0 x1 y1} {
  expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}
proc dbu {microns} {
  expr {round($microns * $::dbu)}
}

# Outline
if {$level eq "top"} {
  set ratio [expr {$die_width / $die_height}]
  item outline [expr {abs($ratio - 1.5) < 0.001}] [format "%.3f x %.3f um, ratio %.4f (3:2, wide east-west)" $die_width $die_height $ratio]
}

# Partitions, orientation and channels
if {$level eq "top"} {
  set copies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "join_partition"} {
      lappend copies $inst
    }
  }
  item partitions [expr {[llength $copies] == 4}] "[llength $copies] copies of join_partition"
  if {[llength $copies] == 4} {
    set middle [expr {[$die yCenter]}]
    set orientation_ok 1
    set notes {}
    foreach inst $copies {
      set box [$inst getBBox]
      set wanted [expr {[$box yMin] >= $middle ? "R0" : "MX"}]
      lappend notes "[$inst getName] [$inst getOrient]"
      if {[$inst getOrient] ne $wanted} {
        set orientation_ok 0
      }
    }
    item partition_orientation $orientation_ok "[join $notes {, }] (R0 north, MX south)"
    set xs [lsort -unique -integer [lmap inst $copies { [$inst getBBox] xMin }]]
    set ys [lsort -unique -integer [lmap inst $copies { [$inst getBBox] yMin }]]
    set width [[[lindex $copies 0] getMaster] getWidth]
    set height [[[lindex $copies 0] getMaster] getHeight]
    if {[llength $xs] == 2 && [llength $ys] == 2} {
      set vertical [expr {([lindex $xs 1] - [lindex $xs 0] - $width) / $dbu}]
      set horizontal [expr {([lindex $ys 1] - [lindex $ys 0] - $height) / $dbu}]
      set center [expr {([lindex $ys 0] + $height + [lindex $ys 1]) / 2.0 / $dbu}]
      item channel_widths [expr {$vertical > 0 && $vertical <= 12.0 && $horizontal > 0 && $horizontal <= 12.0}] \
        [format "vertical %.3f um, horizontal %.3f um (at most 12)" $vertical $horizontal]
      item channel_center [expr {abs($center - $die_height / 2) <= 0.024}] \
        [format "horizontal channel center %.3f um, half height %.3f um" $center [expr {$die_height / 2}]]
    } else {
      item channel_widths 0 "the copies do not stand in a 2x2 grid"
    }
  }
}

# Keep-out box at this level
if {$level eq "top"} {
  lassign $keepout kx0 ky0 kx1 ky1
  set center_ok [expr {abs(($kx0 + $kx1) / 2 - $die_width / 3) < 0.001 && abs(($ky0 + $ky1) / 2 - $die_height / 2) < 0.001 \
    && abs($kx1 - $kx0 - $keepout_size) < 0.001 && abs($ky1 - $ky0 - $keepout_size) < 0.001}]
  item keepout_place $center_ok [format "%.3f %.3f %.3f %.3f um, center at a third of the width and half the height" $kx0 $ky0 $kx1 $ky1]
} else {
  set kx0 $keepout_local_x0
  set kx1 $keepout_local_x1
  set ky0 0.0
  set ky1 [expr {max($keepout_depth_north, $keepout_depth_south)}]
  puts [format "check: keep-out in the partition at %.3f %.3f %.3f %.3f um, from the top outline for this size" $kx0 $ky0 $kx1 $ky1]
}
lassign [list [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu $ky1]] x0 y0 x1 y1

# Keep-out blockages and rows
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $x0 $y0 $x1 $y1]} {
    set placement_blocked 1
  }
}
set routing_blocked {}
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [covers [$obstruction getBBox] $x0 $y0 $x1 $y1]} {
    lappend routing_blocked [$layer getName]
  }
}
set missing {}
foreach layer {M1 M2 M3 M4} {
  if {$layer ni $routing_blocked} {
    lappend missing $layer
  }
}
item keepout_blockages [expr {$placement_blocked && ![llength $missing]}] \
  "placement blockage [expr {$placement_blocked ? "present" : "missing"}], routing blockages missing on {$missing}"
set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
    incr rows
  }
}
item keepout_rows [expr {$rows == 0}] "$rows rows cross it"

# Keep-out instances
# At the top, a west-column partition may reach into it on its channel-facing edge, exactly over the
# box that the partition blocks itself.
set intruders {}
set partition_overlap {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![overlaps $box $x0 $y0 $x1 $y1]} continue
  if {$level eq "top" && [[$inst getMaster] getName] eq "join_partition"} {
    set local_x0 [expr {(max([$box xMin], $x0) - [$box xMin]) / $dbu}]
    set local_x1 [expr {(min([$box xMax], $x1) - [$box xMin]) / $dbu}]
    set depth [expr {[$inst getOrient] eq "MX" ? ([$box yMax] - max([$box yMin], $y0)) / $dbu : (min([$box yMax], $y1) - [$box yMin]) / $dbu}]
    set fits [expr {abs($local_x0 - $keepout_local_x0) < 0.001 && abs($local_x1 - $keepout_local_x1) < 0.001 \
      && $depth <= max($keepout_depth_north, $keepout_depth_south) + 0.001}]
    lappend partition_overlap [format "%s local x %.3f..%.3f, %.3f um deep%s" [$inst getName] $local_x0 $local_x1 $depth [expr {$fits ? "" : " (off the partition's blockage)"}]]
    if {!$fits} {
      lappend intruders [$inst getName]
    }
    continue
  }
  lappend intruders [$inst getName]
}
item keepout_instances [expr {![llength $intruders]}] \
  "[llength $intruders] instances inside[expr {[llength $intruders] ? " ([lrange $intruders 0 4])" : ""}]"
if {[llength $partition_overlap]} {
  puts "     partitions in it: [join $partition_overlap {; }]"
}

# List a net's routed shapes as {bottom top xl yl xh yh}, with the routing levels of a via's two layers
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set top [[$via getTopLayer] getRoutingLevel]
      } else {
        set bottom [[$shape getTechLayer] getRoutingLevel]
        set top $bottom
      }
      lappend shapes [list $bottom $top [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Keep-out shapes on M1 to M4: grid, signal wires and pins
proc low_layer {layer} {
  expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 4}
}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[low_layer $layer] && [overlaps $box $x0 $y0 $x1 $y1]} {
        incr shapes
      }
    }
  }
  foreach shape [wire_shapes $net] {
    lassign $shape bottom top xl yl xh yh
    if {$bottom <= 4 && $xh > $x0 && $xl < $x1 && $yh > $y0 && $yl < $y1} {
      incr shapes
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[low_layer [$box getTechLayer]] && [overlaps $box $x0 $y0 $x1 $y1]} {
        incr shapes
      }
    }
  }
}
item keepout_shapes [expr {$shapes == 0}] "$shapes M1 to M4 shapes inside (grid, wires, pins)"

# Pin sides
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
if {$level eq "top"} {
  set sides {ef_* west cs_* east ring_* south clk south ring_clk south rst_n south ring_rst_n south scan_* south}
} else {
  set sides {sample_* west load_* east drain_* east}
}
foreach {pattern side} $sides {
  set names {}
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} continue
    lappend names [$bterm getName]
    if {![llength [$bterm getBPins]]} {
      lappend wrong "[$bterm getName] unplaced"
    } elseif {[edge_of $bterm] ne $side} {
      lappend wrong "[$bterm getName] [edge_of $bterm]"
    }
  }
  item "pins $pattern" [expr {[llength $names] && ![llength $wrong]}] \
    "[llength $names] on the $side edge wanted[expr {[llength $wrong] ? ", [llength $wrong] not: [lrange $wrong 0 3]" : ""}]"
}

# Macro orientation
# The SRAMs' pins lie on M4 along one vertical edge, so no macro may be turned by 90 degrees.
set turned {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "join_partition"} continue
  incr macros
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
item macro_orientation [expr {$macros > 0 && ![llength $turned]}] "$macros SRAMs, [llength $turned] turned[expr {[llength $turned] ? ": [lrange $turned 0 3]" : ""}]"

# Utilization of the partition: cells, taps and macros over the core
if {$level eq "partition"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  item utilization [expr {abs($utilization - 63.0) <= 3.0}] [format "%.1f%% (63%% within 3 points)" $utilization]
}

# Trace a clock pin to its clock port, through buffers, inverters and clock gates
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

# Tell buffers and inverters by their one input and one output
proc repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch -- [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {![$master isBlock] && $inputs == 1 && $outputs == 1 && ![string match *DFF* [$master getName]]}
}

# Follow a chain net to its next scan element, through buffers and inverters
# Returns {kind object}: flop with the scan flop, block with the partition input, port with scan_out.
proc next_element {net depth} {
  if {$net eq "NULL" || $depth > 16} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      return [list flop $inst]
    }
    if {$master eq "join_partition" && [string match scan_in* $pin]} {
      return [list block $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![repeater [$inst getMaster]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set found [next_element [$output getNet] [expr {$depth + 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

# Scan chains: each runs from scan_in[n] to scan_out[n], with every flop on one clock
set chain_count [expr {$level eq "top" ? 9 : 8}]
set chained {}
set chains_ok 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    item "chain $chain" 0 "no scan_in\[$chain\] port"
    continue
  }
  set net [$scan_in getNet]
  set flops 0
  set blocks {}
  set clocks {}
  set end ""
  for {set steps 0} {$steps < 200000} {incr steps} {
    set found [next_element $net 0]
    if {![llength $found]} {
      set end "breaks after $flops flops"
      break
    }
    lassign $found kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    } elseif {$kind eq "flop"} {
      incr flops
      dict set chained [$object getName] 1
      set clock [clock_port [$object findITerm CLK]]
      dict incr clocks [expr {$clock eq "" ? "none" : $clock}]
      set net [[$object findITerm QN] getNet]
    } else {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      lappend blocks [$inst getName]
      dict incr clocks [clock_port [$inst findITerm clk]]
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
    }
  }
  set pass [expr {$end eq "scan_out\[$chain\]" && [dict size $clocks] == 1 && ![dict exists $clocks none] && ($flops + [llength $blocks]) > 0}]
  item "chain $chain" $pass "$flops flops[expr {[llength $blocks] ? " and [join $blocks {, }]" : ""}], clocks {$clocks}, ends at $end"
  if {$pass} {
    incr chains_ok
  }
  lappend lengths $flops
}
item scan_chains [expr {$chains_ok == $chain_count}] "$chains_ok of $chain_count chains whole and on one clock"

# Scan flops outside the chains: none but the spares, which a metal fix stitches when it takes one
set unchained {}
set spare_flops 0
set spare_chained {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match spare_* $name]} {
    incr spare_flops
    if {[dict exists $chained $name]} {
      lappend spare_chained $name
    }
  } elseif {![dict exists $chained $name]} {
    lappend unchained $name
  }
}
item scan_coverage [expr {![llength $unchained] && ![llength $spare_chained]}] \
  "[llength $unchained] scan flops outside the chains[expr {[llength $unchained] ? " ([join [lrange $unchained 0 4] {, }])" : ""}],\
 $spare_flops spare flops outside them as they must be, [llength $spare_chained] spare flops in a chain"

# Routing layers, as set in the flow and as drawn
set top_level 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach shape [wire_shapes $net] {
    set top_level [expr {max($top_level, [lindex $shape 1])}]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set target_level [[[$db getTech] findLayer $layer_target] getRoutingLevel]
set setting_level [[[$db getTech] findLayer $layer_setting] getRoutingLevel]
item routing_layers [expr {$setting_level == $target_level && $top_level <= $target_level}] \
  "flow setting up to $layer_setting, signal wires and pins up to M$top_level, limit $layer_target"
if {$level eq "top"} {
  set master [$db findMaster join_partition]
  set abstract_level 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set abstract_level [expr {max($abstract_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      set abstract_level [expr {max($abstract_level, [$layer getRoutingLevel])}]
    }
  }
  item partition_layers [expr {$abstract_level <= 6}] "join_partition abstract uses up to M$abstract_level (limit M6)"
}

# Spare clusters, against the record that the floorplan stage wrote
# A cluster holds these cells in the level's primary flavour, never SLVT.
set spare_content {
  tielo TIELOx1 tiehi TIEHIx1 inv_0 INVx2 inv_1 INVx2 buf BUFx4f nand_0 NAND2x1 nand_1 NAND2x1
  nor_0 NOR2x1 nor_1 NOR2x1 and AND2x2 or OR2x2 xor XOR2x1 aoi AOI22x1 oai OAI22x1 flop SDFHx1
}
set spare_reach 30.0
if {![info exists ::env(SPARE_RECORD)] || ![file readable $::env(SPARE_RECORD)]} {
  unreadable "spare record [expr {[info exists ::env(SPARE_RECORD)] ? $::env(SPARE_RECORD) : {(SPARE_RECORD unset)}}]"
}
set record {}
set handle [open $::env(SPARE_RECORD)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match #* $line]} continue
  if {[llength $line] != 9} {
    unreadable "spare record line '$line'"
  }
  lassign $line cluster region cx cy name master x y orient
  dict set record $cluster $name [list $master $x $y $orient]
}
close $handle
if {![dict size $record]} {
  unreadable "no cluster in $::env(SPARE_RECORD)"
}

# Every cluster whole, of the planned cells, in one flavour and not SLVT
set broken {}
set flavours {}
set centers {}
dict for {cluster cells} $record {
  set whole [expr {[dict size $cells] == [dict size $spare_content]}]
  set box {}
  dict for {cell base} $spare_content {
    set inst [$block findInst spare_${cluster}_$cell]
    if {$inst eq "NULL" || ![regexp "^${base}_ASAP7_75t_(L|R|SL)\$" [[$inst getMaster] getName] -> tag]} {
      set whole 0
      continue
    }
    dict incr flavours $tag
    set bbox [$inst getBBox]
    set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {![llength $box]} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
  if {!$whole} {
    lappend broken $cluster
  } else {
    lappend centers [list [expr {([lindex $box 0] + [lindex $box 2]) / 2.0 / $dbu}] [expr {([lindex $box 1] + [lindex $box 3]) / 2.0 / $dbu}]]
  }
}
set extra 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster] && ![dict exists $record $cluster [$inst getName]]} {
    incr extra
  }
}
item spare_clusters [expr {![llength $broken] && [dict size $flavours] == 1 && ![dict exists $flavours SL] && !$extra}] \
  "[dict size $record] clusters recorded, [llength $broken] not whole[expr {[llength $broken] ? " ([join [lrange $broken 0 9] {, }])" : ""}],\
 flavours {$flavours}, $extra spare cells not in the record"

# Each spare where the floorplan stage put it
set moved {}
dict for {cluster cells} $record {
  dict for {name placed} $cells {
    lassign $placed master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] now_x now_y
    if {[dbu $x] != $now_x || [dbu $y] != $now_y || $orient ne [$inst getOrient] || $master ne [[$inst getMaster] getName]} {
      lappend moved $name
    }
  }
}
item spare_places [expr {![llength $moved]}] \
  "[llength $moved] spare cells moved, resized or turned since the floorplan[expr {[llength $moved] ? " ([join [lrange $moved 0 4] {, }])" : ""}]"

# Spares that a metal fix has taken, which must be off their ties
set taken {}
if {[info exists ::env(SPARE_TAKEN)] && $::env(SPARE_TAKEN) ne ""} {
  if {![file readable $::env(SPARE_TAKEN)]} {
    unreadable "list of taken spares $::env(SPARE_TAKEN)"
  }
  set handle [open $::env(SPARE_TAKEN)]
  foreach name [split [string trim [read $handle]] "\n"] {
    dict set taken $name 1
  }
  close $handle
  if {![dict size $taken]} {
    unreadable "no spare in $::env(SPARE_TAKEN)"
  }
}

# Every spare input on its cluster's low tie, no load on any spare output, each flop clocked from a port
set loose {}
set flop_clocks {}
set still_tied {}
set taken_found 0
dict for {cluster cells} $record {
  set low_net [$block findNet spare_${cluster}_low]
  dict for {name placed} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[dict exists $taken $name]} {
      incr taken_found
      set output_loaded 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set output_loaded 1
        }
      }
      if {!$output_loaded} {
        lappend still_tied $name
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [$mterm getName]
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL"} continue
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {[string match *_tielo $name]} {
          if {$net ne $low_net} {
            lappend loose "$name/$pin"
          }
        } elseif {$loads > 0} {
          lappend loose "$name/$pin"
        }
      } elseif {[string match *_flop $name] && $pin eq "CLK"} {
        set port [expr {$net eq "NULL" ? "" : [clock_port $iterm]}]
        dict incr flop_clocks [expr {$port eq "" ? "none" : $port}]
      } elseif {$net eq "NULL" || $net ne $low_net} {
        lappend loose "$name/$pin"
      }
    }
  }
  if {$low_net ne "NULL"} {
    foreach iterm [$low_net getITerms] {
      if {![string match spare_${cluster}_* [[$iterm getInst] getName]]} {
        lappend loose "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on spare_${cluster}_low"
      }
    }
  }
}
set clocked [expr {![dict exists $flop_clocks none] && [dict size $flop_clocks] > 0}]
item spare_ties [expr {![llength $loose] && $clocked && ![llength $still_tied] && $taken_found == [dict size $taken]}] \
  "[llength $loose] spare pins off their tie or loaded[expr {[llength $loose] ? " ([join [lrange $loose 0 4] {, }])" : ""}],\
 flops clocked by {$flop_clocks}, [dict size $taken] taken by a fix[expr {[llength $still_tied] ? ", [join $still_tied {, }] driving nothing" : ""}]"

# Every row site within reach of a whole cluster's center
# A center covers a diamond, which meets a row in one interval, so a row is covered where the union
# of those intervals spans it.
set far_rows 0
set worst_gap 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x0 [expr {[$box xMin] / $dbu}]
  set x1 [expr {[$box xMax] / $dbu}]
  set spans {}
  foreach center $centers {
    lassign $center cx cy
    set half [expr {$spare_reach - abs($cy - $y)}]
    if {$half >= 0} {
      lappend spans [list [expr {$cx - $half}] [expr {$cx + $half}]]
    }
  }
  set reached $x0
  set gap 0.0
  foreach span [lsort -real -index 0 $spans] {
    lassign $span s0 s1
    if {$s0 > $reached} {
      set gap [expr {max($gap, min($s0, $x1) - $reached)}]
    }
    set reached [expr {max($reached, $s1)}]
    if {$reached >= $x1} break
  }
  if {$reached < $x1} {
    set gap [expr {max($gap, $x1 - $reached)}]
  }
  if {$gap > 0.0} {
    incr far_rows
    set worst_gap [expr {max($worst_gap, $gap)}]
  }
}
item spare_reach [expr {$far_rows == 0 && [llength $centers] > 0}] \
  [format "%d of %d rows with sites over %.0f um from every cluster center (longest stretch %.2f um), %d clusters" \
  $far_rows [llength [$block getRows]] $spare_reach $worst_gap [llength $centers]]

# Share of SLVT cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
item slvt_share [expr {$cells > 0 && $share <= 25.0}] [format "%d of %d cells, %.1f%% (at most 25%%)" $slvt $cells $share]

puts "check: $failures failed"
exit [expr {$failures ? 1 : 0}]
