# Top floorplan

source $::env(FLOW_DIR)/common.tcl

open_stage 1_synth
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Derive the outline from the partition abstract
derive_outline
puts "floorplan: partition $partition_width x $partition_height um, die $die_width x $die_height um"
puts "floorplan: west strip $west_strip um, east strip $east_strip um, north and south margins $north_margin um"

# Make rows over the whole die
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set_wires

# Place the partitions
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "join_partition"} continue
  $inst getName
}]]
if {$partitions ne [lsort -dictionary [dict keys $partition_sites]]} {
  error "floorplan: expected partitions [dict keys $partition_sites], found $partitions"
}
dict for {name site} $partition_sites {
  lassign $site x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Stack the staging macros
set staging [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $staging_macro} continue
  $inst getName
}]]
if {[llength $staging] != 4} {
  error "floorplan: expected four $staging_macro staging macros, found [llength $staging]"
}
foreach name $staging site $staging_sites {
  place_macro -macro_name $name -location $site -orientation R0
}

# Check that no macro was moved to reach the tracks
# place_macro moves a block whose pins are off the top's tracks, which would widen a channel or shift the keep-out.
foreach name [concat [dict keys $partition_sites] $staging] site [concat [dict values $partition_sites] $staging_sites] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set placed [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  if {abs([lindex $placed 0] - [lindex $site 0]) > 0.0005 || abs([lindex $placed 1] - [lindex $site 1]) > 0.0005} {
    error "floorplan: $name went to $placed instead of [lrange $site 0 1], so its pins are off the 0.048 um tracks"
  }
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f" $name [$inst getOrient] {*}$placed]
}

# Keep out the process monitor
# No cells, rows, M1 to M4 wires or grid shapes may lie in it.
set keepout_dbu [keepout_box]
lassign $keepout_dbu keep_xl keep_yl keep_xh keep_yh
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout_dbu
}
puts "floorplan: keep-out $keepout um, [format %.3f $keepout_local_x0] to [format %.3f $keepout_local_x1] um\
  in the west partitions, $keepout_depth_north um deep"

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

# Place taps and end caps, cutting rows round the macros and partitions
set halo 2.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Place the spare clusters along the margins, strips and channels
# Each region takes a line of clusters down its middle, as far apart as its width allows.
source [file dirname $::env(FLOW_DIR)]/spares.tcl
set partition_top [expr {$north_y + $partition_height}]
set east_strip_x [expr {[lindex [dict get $partition_sites u_partition1] 0] + $partition_width}]
set spare_points [concat \
  [spare_strip_points south_margin 0 0 $die_width $south_y] \
  [spare_strip_points north_margin 0 $partition_top $die_width $die_height] \
  [spare_strip_points west_strip 0 $south_y $west_x $partition_top] \
  [spare_strip_points east_strip $east_strip_x $south_y $die_width $partition_top] \
  [spare_strip_points vertical_channel {*}$vertical_channel] \
  [spare_strip_points horizontal_channel {*}$horizontal_channel]]
set spare_clusters [place_spare_clusters $spare_points]
write_spare_record $results/2_floorplan.spares $spare_clusters

# Place the pins
place_top_pins

report_stage_timing 2_floorplan
save_stage 2_floorplan
