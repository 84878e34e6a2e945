# Top outline

# The caller sets partition_width and partition_height (um) from the partition's abstract.
# Everything else in the top floorplan is derived here, so a new partition size needs no other edit.

# Round to the manufacturing grid
proc microns {value} {
  expr {round($value * 1000) / 1000.0}
}

# Set the fixed sizes
set channel_width 12.0
set row_height 0.27
set site_width 0.054

set staging_width 16.72
set staging_height 42.0
set staging_gap 3.0
set west_logic_width 14.0
set west_corridor 4.0
set west_strip_min [expr {$west_logic_width + $staging_width + $west_corridor}]
# The link arbiter's buffers hold about 5,000 um2 of cells, which a 30 um strip takes at half density.
set east_strip_min 30.0
set margin_min 10.0

set keepout_size 30.0

# Size the die at 3:2, wide east-west
# The height is a whole number of row pairs, so the width (1.5 times) is a whole number of sites
# and the channel centre at half the height falls on a row boundary. A count of row pairs of 2
# modulo 8 also puts half the height a quarter track off the M4 grid, which centres the channel
# of 11.976 um exactly (see the partition placement below).
set grid_height [expr {2 * $row_height}]
set height_need [expr {max(2 * $partition_height + $channel_width + 2 * $margin_min, \
  (2 * $partition_width + $channel_width + $west_strip_min + $east_strip_min) / 1.5)}]
set row_pairs [expr {int(ceil($height_need / $grid_height - 1e-9))}]
set row_pairs [expr {$row_pairs + (10 - $row_pairs % 8) % 8}]
set die_height [microns [expr {$row_pairs * $grid_height}]]
set die_width [microns [expr {$row_pairs * 1.5 * $grid_height}]]

# Place the partitions on the pin tracks
# Partition and staging pins lie on the kit's M4 and M5 tracks (0.048 um pitch, offset 0.012 from
# the block's origin), so an R0 origin is a multiple of the pitch and an MX copy's top edge sits at an
# odd half pitch. The horizontal channel is then 11.976 um (an odd number of half pitches), centred
# at half the height by the count of row pairs above.
# Copies 0 to 3 run clockwise from the north-west, so the clk scan chains step between neighbours.
set track_pitch 0.048
proc snap_down {value pitch} {
  microns [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
set west_x [snap_down [expr {$west_strip_min + $track_pitch / 2}] $track_pitch]
set east_x [snap_down [expr {$west_x + $partition_width + $channel_width}] $track_pitch]
set north_y [snap_down [expr {$die_height / 2 + $channel_width / 2 + $track_pitch / 4}] $track_pitch]
set south_top [microns [expr {$north_y - $channel_width + $track_pitch / 2}]]
set south_y [microns [expr {$south_top - $partition_height}]]
set west_strip $west_x
set east_strip [microns [expr {$die_width - $east_x - $partition_width}]]
set north_margin [microns [expr {$die_height - $north_y - $partition_height}]]
set south_margin $south_y
set partition_sites [dict create \
  u_partition0 [list $west_x $north_y R0] \
  u_partition1 [list $east_x $north_y R0] \
  u_partition2 [list $east_x $south_y MX] \
  u_partition3 [list $west_x $south_y MX]]

# Locate the channels
set vertical_channel [list [microns [expr {$west_x + $partition_width}]] $south_y $east_x [microns [expr {$north_y + $partition_height}]]]
set horizontal_channel [list $west_x $south_top [microns [expr {$east_x + $partition_width}]] $north_y]

# Stack the staging macros at the east side of the west strip
# Their pins face west, towards ingest and the distributor, and the sample bus crosses them above M4.
set staging_x [microns [expr {$west_strip - $west_corridor - $staging_width}]]
set staging_stack [expr {4 * $staging_height + 3 * $staging_gap}]
set staging_y0 [snap_down [expr {($die_height - $staging_stack) / 2}] $track_pitch]
set staging_sites {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend staging_sites [list $staging_x [snap_down [expr {$staging_y0 + $bank * ($staging_height + $staging_gap)}] $track_pitch]]
}

# Centre the process-monitor keep-out at a third of the width and half the height
set keepout_x [microns [expr {$die_width / 3.0}]]
set keepout_y [microns [expr {$die_height / 2.0}]]
set keepout [lmap value [list [expr {$keepout_x - $keepout_size / 2}] [expr {$keepout_y - $keepout_size / 2}] \
  [expr {$keepout_x + $keepout_size / 2}] [expr {$keepout_y + $keepout_size / 2}]] { microns $value }]

# Express the keep-out in a west-column copy's own coordinates
# R0 and MX copies see the same box on their channel-facing (local south) edge.
set keepout_local_x0 [microns [expr {[lindex $keepout 0] - $west_x}]]
set keepout_local_x1 [microns [expr {[lindex $keepout 2] - $west_x}]]
set keepout_depth_north [microns [expr {[lindex $keepout 3] - $north_y}]]
set keepout_depth_south [microns [expr {$south_top - [lindex $keepout 1]}]]
if {$keepout_local_x0 < 0 || $keepout_local_x1 > $partition_width} {
  error "keep-out at x [lindex $keepout 0] to [lindex $keepout 2] leaves the west column"
}

# Model the bump array
# Each rail has a bump at every bump_pitch or less in both directions, the other rail half a pitch away.
set bump_pitch_max 45.0
set bump_pad 16.0
set bump_columns [expr {int(ceil($die_width / $bump_pitch_max))}]
set bump_rows [expr {int(ceil($die_height / $bump_pitch_max))}]
set bump_pitch_x [microns [expr {$die_width / $bump_columns}]]
set bump_pitch_y [microns [expr {$die_height / $bump_rows}]]
