# Partition floorplan

source $::env(FLOW_DIR)/common.tcl

open_stage 1_synth
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area, with each flop's growth to its scan twin
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set macro_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_insts $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx(\d)_(.*)$} [$master getName] -> edge drive suffix]} {
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Take a planned cell area where one is given, before the netlist is complete
if {[info exists ::env(PLANNED_CELL_AREA)] && $::env(PLANNED_CELL_AREA) ne ""} {
  set cell_area $::env(PLANNED_CELL_AREA)
  puts "floorplan: planned cell area $cell_area um2 in place of the netlist's"
}

# Estimate the utilization that the netlist will reach on the frozen core
# Tree, repair and hold buffers come on top of the scan netlist. A routed layout sized for 15% of
# growth reached 61.3%, so they added about 10.5%, which is the allowance taken here.
set growth 1.105
set tap_share 0.012
set final_cells [expr {($cell_area + $scan_growth) * $growth * (1.0 + $tap_share)}]

# Set the frozen outline
# The core was sized once for 63% utilization from the synthesis of the frozen RTL, and stays
# fixed, so that the abstract, the top outline and its channels no longer follow the cell count.
set row_height 0.270
set site_width 0.054
set core_width 213.678
set core_height 142.560
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set expected [expr {100.0 * ($final_cells + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $scan_growth $macro_area $core_width $core_height]
puts [format "floorplan: expected final utilization %.1f%% of the frozen core" $expected]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_wires

# Sort the macros into their columns by master and instance name
set columns {estimate_west {} estimate_east {} input_batch {} output_batch {}}
set estimate_banks {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macro_insts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64"} {
    lappend estimate_banks $inst
  } elseif {$master eq "fakeram7_128x64" && [string match -nocase *input* $name]} {
    dict lappend columns input_batch $inst
  } elseif {$master eq "fakeram7_128x64" && [string match -nocase *output* $name]} {
    dict lappend columns output_batch $inst
  } else {
    error "floorplan: macro $name ($master) fits no column"
  }
}
dict set columns estimate_west [lrange $estimate_banks 0 1]
dict set columns estimate_east [lrange $estimate_banks 2 3]
dict for {column insts} $columns {
  set expected [expr {[string match estimate* $column] ? 2 : 4}]
  if {[llength $insts] != $expected} {
    error "floorplan: column $column holds [llength $insts] macros, not $expected"
  }
}

# Share the free width between the logic regions in front of each column
# Every column faces west, where its pins are, and the regions hold the logic that each serves.
set macro_width [expr {[[[lindex $macro_insts 0] getMaster] getWidth] / double($dbu)}]
set halo 1.0
set free_width [expr {$core_width - 4 * ($macro_width + 2 * $halo)}]
set region_shares {estimate_west 0.13 estimate_east 0.13 input_batch 0.30 output_batch 0.20}
set x [expr {$margin + $halo}]
set track 0.048

# Stack macros with a gap, since the lowest pin of each lies within M4 spacing of its bottom edge
set stack_gap 1.0
dict for {column share} $region_shares {
  set x [expr {$x + $share * $free_width}]
  set x_snapped [expr {$track * floor($x / $track)}]
  set y [expr {$margin + $core_height}]
  foreach inst [dict get $columns $column] {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {$y - $height}]
    set y_snapped [expr {$track * floor($y / $track)}]
    place_macro -macro_name [$inst getName] -location [list $x_snapped $y_snapped] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s %s at %.3f %.3f" $column [$inst getName] $x_snapped $y_snapped]
    set y [expr {$y_snapped - $stack_gap}]
  }
  set x [expr {$x_snapped + $macro_width + 2 * $halo}]
}
if {$x > $margin + $core_width} {
  error "floorplan: the columns overrun the core by [expr {$x - $margin - $core_width}] um"
}

# Keep out the process monitor on the channel-facing edge
# No cells, rows, M1 to M4 wires or grid shapes may lie in it.
lassign [partition_keepout] keepout_x0 keepout_x1 keepout_depth
puts [format "floorplan: keep-out at local x %.3f to %.3f um, %.3f um deep, from the top outline" \
  $keepout_x0 $keepout_x1 $keepout_depth]
set keepout [keepout_box]
lassign $keepout keep_xl keep_yl keep_xh keep_yh
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout
}

# Cut the rows that cross the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keep_yh || [$box yMax] <= $keep_yl} continue
  if {[$box xMin] >= $keep_xh || [$box xMax] <= $keep_xl} continue
  set site_object [$row getSite]
  set pitch [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set orient [$row getOrient]
  set name [$row getName]
  set last_site [expr {$row_x + [$row getSiteCount] * $pitch}]
  odb::dbRow_destroy $row
  set west_sites [expr {($keep_xl - $row_x) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site_object $row_x $row_y $orient HORIZONTAL $west_sites $pitch
  }
  set east_x [expr {$row_x + (($keep_xh - $row_x + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {($last_site - $east_x) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site_object $east_x $row_y $orient HORIZONTAL $east_sites $pitch
  }
}

# Place taps and end caps, cutting rows round the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Check that every site lies within reach of a tap
set tap_reach 25.0
set worst_gap 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    lassign [$inst getLocation] tap_x tap_y
    if {$tap_y == [$box yMin] && $tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
      lappend taps [expr {$tap_x / double($dbu)}]
    }
  }
  set taps [lsort -real $taps]
  if {![llength $taps]} {
    error "floorplan: row [$row getName] has no tap"
  }
  set gaps [list [expr {[lindex $taps 0] - [$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu) - [lindex $taps end]}]]
  foreach west [lrange $taps 0 end-1] east [lrange $taps 1 end] {
    lappend gaps [expr {($east - $west) / 2.0}]
  }
  set worst_gap [tcl::mathfunc::max $worst_gap {*}$gaps]
}
puts [format "floorplan: farthest site from a tap %.2f um" $worst_gap]
if {$worst_gap > $tap_reach} {
  error "floorplan: a site lies $worst_gap um from its nearest tap"
}

# Place the spare clusters on a grid over the core
source [file dirname $::env(FLOW_DIR)]/spares.tcl
set spare_points [spare_grid_points core $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set spare_clusters [place_spare_clusters $spare_points]
write_spare_record $results/2_floorplan.spares $spare_clusters

# Place the pins
place_partition_pins

report_stage_timing 2_floorplan
save_stage 2_floorplan
