# Bump feed points of the supply mesh

# Reads the grid's DEF (GRID_DEF) and writes to SOURCES_FILE, for signoff's [power] table, the points where the
# modelled bumps feed the M9 straps. Each bump is a pad of bump_pad um; its points lie on every strap
# of its rail under the pad, 2 um apart.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(KIT_DIR)/lef/fakeram_256x64.lef
read_lef $::env(PARTITION_VIEWS)/join_partition.lef
read_def $::env(GRID_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set master [[ord::get_db] findMaster join_partition]
set partition_width [expr {[$master getWidth] / $dbu}]
set partition_height [expr {[$master getHeight] / $dbu}]
source $::env(FLOW_DIR)/outline.tcl

# Collect the M9 straps of each rail
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "sources: no $net_name net in $::env(GRID_DEF)"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net_name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
}

# Put points under each bump's pad
# VDD bumps sit a quarter pitch in from the south-west corner of each cell of the array, VSS bumps
# three quarters, so each rail has one bump per cell.
set half [expr {$bump_pad / 2}]
set step 2.0
set out [open $::env(SOURCES_FILE) w]
puts $out "# Bump feed points for \[power\], from flow/top/power_sources.tcl on [file tail $::env(GRID_DEF)]"
puts $out [format "# %d x %d bumps a rail at %.3f x %.3f um, pads of %.1f um" $bump_columns $bump_rows $bump_pitch_x $bump_pitch_y $bump_pad]
foreach {net_name offset} {VDD 0.25 VSS 0.75} {
  set points {}
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      set bump_x [expr {($column + $offset) * $bump_pitch_x}]
      set bump_y [expr {($row + $offset) * $bump_pitch_y}]
      set found 0
      foreach strap [dict get $straps $net_name] {
        lassign $strap x y0 y1
        if {abs($x - $bump_x) > $half} continue
        for {set y [expr {$bump_y - $half}]} {$y <= $bump_y + $half + 1e-6} {set y [expr {$y + $step}]} {
          if {$y < $y0 || $y > $y1} continue
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
          set found 1
        }
      }
      if {!$found} {
        error [format "sources: the %s bump at %.3f %.3f has no M9 strap of its rail under its pad" $net_name $bump_x $bump_y]
      }
    }
  }
  puts $out "sources.$net_name = \["
  puts $out "  [join $points ",\n  "],"
  puts $out "\]"
  puts "sources: [llength $points] points on $net_name"
}
close $out
