# Spare cell clusters

# Cells of one cluster in order, by name and master
# The drives are the smallest that the dont_use list leaves, and the flop is a scan flop, so that a
# metal fix that takes it can also stitch it into the chain of its clock.
set spare_cells {
  tielo TIELOx1 inv_0 INVx2 inv_1 INVx2 buf BUFx4f nand_0 NAND2x1 nand_1 NAND2x1 nor_0 NOR2x1
  nor_1 NOR2x1 flop SDFHx1 and AND2x2 or OR2x2 xor XOR2x1 aoi AOI22x1 oai OAI22x1 tiehi TIEHIx1
}

# Every row site must lie within this Manhattan distance of a cluster's center, in um
# The grids leave a micron of it for the move from a grid point to the nearest free sites.
set spare_reach 30.0
set spare_move_allowance 1.0

# Leave two sites between cells, clear of the placer's padding, and keep clusters off the die edge
set spare_gap_sites 2
set spare_edge_clearance 3.0

# Pick the threshold flavour that most logic cells of the netlist use, SLVT aside
proc spare_flavour {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> tag]} {
      dict incr counts $tag
    }
  }
  set best ""
  dict for {tag count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $tag
    }
  }
  return $best
}

# Collect the free intervals of each row in dbu, with its orientation, taps and placed cells taken out
# The rows go to spare_rows as {xmin xmax orient origin pitch} by their lower edge, and the x extents of
# placed cells go to spare_used by row.
proc spare_free_rows {} {
  global spare_rows spare_used
  set block [ord::get_db_block]
  global spare_row_base
  set spare_rows {}
  set height 0
  set spare_row_base ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$spare_row_base eq "" || [$box yMin] < $spare_row_base} {
      set spare_row_base [$box yMin]
    }
    dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0] [$row getSpacing]]
    set height [$box dy]
  }
  set spare_used {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    spare_mark_used [$inst getBBox] $height
  }
}

# Mark a placed box in every row that it crosses
proc spare_mark_used {box height} {
  global spare_rows spare_used spare_row_base
  set first [expr {$spare_row_base + (([$box yMin] - $spare_row_base) / $height) * $height}]
  for {set y $first} {$y < [$box yMax]} {incr y $height} {
    if {[dict exists $spare_rows $y]} {
      dict lappend spare_used $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Free pieces of the row at a height, each {x0 x1 orient origin pitch} in dbu
# A piece keeps the given gap from every placed cell and the edge clearance from the die.
proc spare_row_pieces {row_y edge gap} {
  global spare_rows spare_used
  if {![dict exists $spare_rows $row_y]} {
    return {}
  }
  set die [[ord::get_db_block] getDieArea]
  set blocked [expr {[dict exists $spare_used $row_y] ? [dict get $spare_used $row_y] : {}}]
  set pieces {}
  foreach segment [dict get $spare_rows $row_y] {
    lassign $segment x0 x1 orient origin pitch
    set free [list [list [expr {max($x0, [$die xMin] + $edge)}] [expr {min($x1, [$die xMax] - $edge)}]]]
    foreach interval $blocked {
      lassign $interval bx0 bx1
      set bx0 [expr {$bx0 - $gap}]
      set bx1 [expr {$bx1 + $gap}]
      set next {}
      foreach piece $free {
        lassign $piece px0 px1
        if {$bx1 <= $px0 || $bx0 >= $px1} {
          lappend next $piece
          continue
        }
        if {$bx0 > $px0} {
          lappend next [list $px0 $bx0]
        }
        if {$bx1 < $px1} {
          lappend next [list $bx1 $px1]
        }
      }
      set free $next
    }
    foreach piece $free {
      lappend pieces [list {*}$piece $orient $origin $pitch]
    }
  }
  return $pieces
}

# Find the free spot for a two-row cluster of the given width nearest a point, both in dbu
# Returns {x y orient orient_above} of the cluster's south-west corner, or an empty list.
proc spare_find_spot {x y width height edge gap} {
  global spare_rows
  set die [[ord::get_db_block] getDieArea]
  set best {}
  set best_cost 1e18
  foreach row_y [lsort -integer [dict keys $spare_rows]] {
    set dy [expr {abs($row_y + $height - $y)}]
    if {$dy >= $best_cost} continue
    if {$row_y < [$die yMin] + $edge || $row_y + 2 * $height > [$die yMax] - $edge} continue
    set above [spare_row_pieces [expr {$row_y + $height}] $edge $gap]
    if {![llength $above]} continue
    foreach piece [spare_row_pieces $row_y $edge $gap] {
      lassign $piece px0 px1 orient origin pitch
      foreach other $above {
        lassign $other qx0 qx1 orient_above

        # Take the site-aligned start nearest the wanted one where both rows are free
        set low [expr {max($px0, $qx0)}]
        set high [expr {min($px1, $qx1)}]
        set first [expr {$origin + (($low - $origin + $pitch - 1) / $pitch) * $pitch}]
        set last [expr {$origin + (($high - $width - $origin) / $pitch) * $pitch}]
        if {$last < $first} continue
        set wanted [expr {$x - $width / 2}]
        set start [expr {$origin + round(double($wanted - $origin) / $pitch) * $pitch}]
        set start [expr {min(max($start, $first), $last)}]
        set cost [expr {abs($start + $width / 2 - $x) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $start $row_y $orient $orient_above]
        }
      }
    }
  }
  return $best
}

# Place one cluster at the free spot nearest a point in um, tie its inputs and fix it
# The cells stand in two rows, so that a cluster fits the 8 um of rows in a channel.
proc spare_place_cluster {name x y flavour} {
  global spare_cells spare_gap_sites spare_edge_clearance
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Share the cells between the rows
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set gap [expr {$spare_gap_sites * $site_width}]
  set masters {}
  set total 0
  foreach {cell base} $spare_cells {
    set master [$db findMaster ${base}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "spares: no master ${base}_ASAP7_75t_$flavour"
    }
    lappend masters $cell $master
    set total [expr {$total + [$master getWidth] + $gap}]
    set height [$master getHeight]
  }
  set rows [list {} {}]
  set widths [list [expr {-$gap}] [expr {-$gap}]]
  set row 0
  foreach {cell master} $masters {
    if {$row == 0 && [lindex $widths 0] + [$master getWidth] + $gap > $total / 2} {
      set row 1
    }
    lset rows $row [concat [lindex $rows $row] [list $cell $master]]
    lset widths $row [expr {[lindex $widths $row] + [$master getWidth] + $gap}]
  }
  set width [tcl::mathfunc::max {*}$widths]

  set spot [spare_find_spot [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width $height \
    [expr {round($spare_edge_clearance * $dbu)}] $gap]
  if {![llength $spot]} {
    error "spares: no free rows for cluster $name near $x $y um"
  }
  lassign $spot west row_y orient orient_above

  # Place each row's cells west to east
  set low [odb::dbNet_create $block spare_${name}_low]
  set high [odb::dbNet_create $block spare_${name}_high]
  foreach cells $rows cell_y [list $row_y [expr {$row_y + $height}]] cell_orient [list $orient $orient_above] {
    set cell_x $west
    foreach {cell master} $cells {
      set inst [odb::dbInst_create $block $master spare_${name}_$cell]
      $inst setOrient $cell_orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      set cell_x [expr {$cell_x + [$master getWidth] + $gap}]
      spare_mark_used [$inst getBBox] $height
    }
  }

  # Tie every logic input, and the flop's data, scan input and scan enable, low
  # The flop's clock pin joins a clock net after global placement, and every output stays open.
  foreach {cell master} $masters {
    set inst [$block findInst spare_${name}_$cell]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {$cell eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $low
      } elseif {$cell eq "tiehi" && [$iterm isOutputSignal]} {
        $iterm connect $high
      } elseif {[$iterm isInputSignal] && !($cell eq "flop" && $pin eq "CLK")} {
        $iterm connect $low
      }
    }
    if {$cell ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  set box [spare_cluster_box $name]
  return [list [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}] [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]]
}

# Bounding box of a cluster's cells in um
proc spare_cluster_box {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box {}
  foreach {cell base} $::spare_cells {
    set inst [$block findInst spare_${name}_$cell]
    if {$inst eq "NULL"} {
      error "spares: cluster $name has no $cell"
    }
    set bbox [$inst getBBox]
    set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {![llength $box]} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
  lmap value $box { expr {double($value) / $dbu} }
}

# Row sites farther than the reach from every center, one point per uncovered interval
# Each center covers a diamond, which meets a row in one interval, so a row is covered where the
# union of those intervals spans it.
proc spare_uncovered {centers} {
  global spare_reach
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set holes {}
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
    foreach span [lsort -real -index 0 $spans] {
      lassign $span s0 s1
      if {$s0 > $reached + 1e-6} break
      set reached [expr {max($reached, $s1)}]
    }
    if {$reached < $x1 - 1e-6} {
      lappend holes [list $reached $y]
    }
  }
  return $holes
}

# Place clusters at the given points, then add clusters until every row site is within reach
# Points are {region x y} in um. Returns the clusters as {name region x y} with their centers.
proc place_spare_clusters {points} {
  global spare_reach
  set flavour [spare_flavour]
  spare_free_rows
  set clusters {}
  set count 0
  foreach point $points {
    lassign $point region x y
    set name [format %02d $count]
    lassign [spare_place_cluster $name $x $y $flavour] cx cy
    lappend clusters [list $name $region $cx $cy]
    puts [format "spares: cluster %s (%s) at %.2f %.2f um, %.2f um from its grid point" $name $region $cx $cy \
      [expr {abs($cx - $x) + abs($cy - $y)}]]
    incr count
  }

  # Fill the holes that the moves round macros and halos left
  for {set round 0} {$round < 100} {incr round} {
    set holes [spare_uncovered [lmap cluster $clusters { lrange $cluster 2 3 }]]
    if {![llength $holes]} break
    lassign [lindex [lsort -real -index 1 [lsort -real -index 0 $holes]] 0] x y
    set name [format %02d $count]
    lassign [spare_place_cluster $name $x $y $flavour] cx cy
    if {abs($cx - $x) + abs($cy - $y) > $spare_reach} {
      error [format "spares: no free rows within %.0f um of the uncovered site at %.2f %.2f um" $spare_reach $x $y]
    }
    lappend clusters [list $name fill $cx $cy]
    puts [format "spares: cluster %s (fill) at %.2f %.2f um, for the uncovered site at %.2f %.2f um" $name $cx $cy $x $y]
    incr count
  }
  set holes [spare_uncovered [lmap cluster $clusters { lrange $cluster 2 3 }]]
  if {[llength $holes]} {
    error "spares: [llength $holes] rows keep sites farther than $spare_reach um from every cluster"
  }
  puts "spares: [llength $clusters] clusters of [expr {[llength $::spare_cells] / 2}] cells in the $flavour flavour,\
    every row site within $spare_reach um of a center"
  return $clusters
}

# Write each spare cell with its cluster, master and place, for the checks and the integration notes
proc write_spare_record {file clusters} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set handle [open $file w]
  puts $handle "# cluster region center_x center_y instance master x y orient"
  foreach cluster $clusters {
    lassign $cluster name region cx cy
    foreach {cell base} $::spare_cells {
      set inst [$block findInst spare_${name}_$cell]
      lassign [$inst getLocation] x y
      puts $handle [format "%s %s %.3f %.3f %s %s %.3f %.3f %s" $name $region $cx $cy [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient]]
    }
  }
  close $handle
  puts "spares: wrote $file"
}

# Hang each spare flop on the tree leaf of the register placed nearest it, once the trees are built
# Only registers whose leaf reaches its port through buffers alone count, so that a spare never sits
# behind a clock gate. Joined to the port before the tree stage, 34 of the top's 72 spare flops got
# branches of their own into the channels and margins in r063, whose wires across the partitions read
# up to 97.6 ps at SS, and hung straight on their leaves the farthest read 130.4 ps in r064. A flop
# farther than 25 um from its leaf's driver therefore takes BUFx12f buffers: one 8 um from the driver,
# and past 60 um a second 8 um before the flop and others between, at most 150 um apart. A buffer
# placed on a partition is legalized off it, so the ends of a chain stand where rows are, and the
# strong buffer drives the wire across a partition (BUFx4 buffers between them read 87.9 ps in r066).
# The flop carries no dont_touch, and the timer sees it clocked.
# With leaf_limit above 0, a leaf takes at most that many spares and the next nearest register's leaf
# takes the rest. Most of the top's margin spares found the same few ungated leaves, and in r073 a
# BUFx4 leaf with 7 of them read 110.5 ps at its registers' clock pins at SS.
proc attach_spare_flops {{leaf_limit 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ungated {}
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $ungated $name]} {
      dict set ungated $name [expr {[spare_clock_port [$inst findITerm CLK] 1] ne "" && [$net getFirstOutput] ne "NULL"}]
    }
    if {[dict get $ungated $name]} {
      lassign [$inst getLocation] x y
      lappend registers [list $x $y $net]
    }
  }
  if {![llength $registers]} {
    error "spares: no register on a buffered, ungated clock leaf to hang the spare flops on"
  }
  set joined {}
  set chained 0
  set buffers 0
  set taken {}
  foreach inst [$block getInsts] {
    if {![string match spare_*_flop [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set leaf NULL
    set best 1e18
    set nearest NULL
    set nearest_distance 1e18
    foreach register $registers {
      lassign $register rx ry net
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $net
      }
      if {$leaf_limit > 0 && [dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $leaf_limit} {
        continue
      }
      if {$distance < $best} {
        set best $distance
        set leaf $net
      }
    }
    if {$leaf eq "NULL"} {
      set leaf $nearest
    }
    dict incr taken [$leaf getName]
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }

    # Chain a far flop from its leaf's driver
    set driver [$leaf getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$pin getAvgXY] found pin_x pin_y
    set reach [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu)}]
    set net $leaf
    if {$reach > 25.0} {
      set count [expr {$reach > 60.0 ? max(2, int(ceil($reach / 150.0))) : 1}]
      set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_[spare_flavour_of [$driver getInst]]]
      set cluster [lindex [split [$inst getName] _] 1]
      for {set index 1} {$index <= $count} {incr index} {
        set ends [expr {min(8.0 / $reach, 0.25)}]
        set share [expr {$count == 1 ? $ends : $ends + (1.0 - 2.0 * $ends) * ($index - 1) / ($count - 1)}]
        set buffer [odb::dbInst_create $block $master clkbuf_spare_${cluster}_$index]
        set output [odb::dbNet_create $block clknet_spare_${cluster}_$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {round($driver_x + $share * ($pin_x - $driver_x))}] \
          [expr {round($driver_y + $share * ($pin_y - $driver_y))}]
        $buffer setPlacementStatus PLACED
        set net $output
      }
      incr chained
      incr buffers $count
    }
    $pin connect $net
    dict incr joined [spare_clock_port $pin]
  }
  puts [format "spares: flops hung on %d leaves of their nearest registers, by port %s, %d through chains of %d buffers" \
    [dict size $taken] [join [lmap {port count} $joined { string cat $port " " $count }] {, }] $chained $buffers]
}

# Threshold flavour tag of a cell
proc spare_flavour_of {inst} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> tag]} {
    error "spares: no flavour in [[$inst getMaster] getName]"
  }
  return $tag
}

# Trace a clock pin back to its input port, through buffers, inverters and, unless barred, clock gates
proc spare_clock_port {iterm {buffers_only 0}} {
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
    if {$input ne "NULL" && $buffers_only} {
      return ""
    }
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

# Points along the center line of a strip, as far apart as the reach allows across its width
proc spare_strip_points {region x0 y0 x1 y1} {
  global spare_reach spare_move_allowance
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set along [expr {max($width, $height)}]
  set across [expr {min($width, $height)}]
  set pitch [expr {2.0 * ($spare_reach - $spare_move_allowance - $across / 2.0)}]
  set count [expr {int(ceil($along / $pitch - 1e-9))}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set offset [expr {($index + 0.5) * $along / $count}]
    if {$width >= $height} {
      lappend points [list $region [expr {$x0 + $offset}] [expr {($y0 + $y1) / 2.0}]]
    } else {
      lappend points [list $region [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $offset}]]
    }
  }
  puts [format "spares: %s, %.1f x %.1f um, %d points %.1f um apart" $region $width $height $count [expr {$along / $count}]]
  return $points
}

# Points of the smallest rectangular grid whose half pitches add up to the reach, over a box
proc spare_grid_points {region x0 y0 x1 y1} {
  global spare_reach spare_move_allowance
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set columns 1} {$columns <= 64} {incr columns} {
    for {set rows 1} {$rows <= 64} {incr rows} {
      set worst [expr {$width / $columns / 2.0 + $height / $rows / 2.0}]
      if {$worst > $spare_reach - $spare_move_allowance} continue
      if {![llength $best] || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
        set best [list $columns $rows $worst]
      }
      break
    }
  }
  lassign $best columns rows worst
  puts [format "spares: %s, %d x %d grid over %.1f x %.1f um, pitches %.1f and %.1f um, %.1f um at worst" $region     $columns $rows $width $height [expr {$width / $columns}] [expr {$height / $rows}] $worst]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list $region [expr {$x0 + ($column + 0.5) * $width / $columns}] [expr {$y0 + ($row + 0.5) * $height / $rows}]]
    }
  }
  return $points
}
