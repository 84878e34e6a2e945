# Partition power grid: the standard-cell grid and the SRAM grids
# Sourced by the grid stage, and by the drop estimate to judge a grid on an older layout.

# M5 strap pitch of the standard-cell grid. At 5.4 um the drop reached 0.57% (VDD) and 0.59% (VSS) at a
# clock buffer beside an SRAM column; at 2.7 um the drop estimate on that layout fell by half.
# The drop estimate may set ::grid_m5_pitch to try another pitch.
set m5_pitch [expr {[info exists ::grid_m5_pitch] ? $::grid_m5_pitch : 2.7}]

# Build the standard-cell grid, with its M6 straps as the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add a strap pair at each row end beside an SRAM column
# A regular pair that falls in a column's 1 um halo meets no row, so a row beside a column can reach its
# first via 2.7 um in, and clock buffers at such a row end read 0.57% of drop in r063 (limit 0.5%).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set row_ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set row_ends [expr {[$box xMin] / double($dbu) - 1.0}] west
  dict set row_ends [expr {[$box xMax] / double($dbu) + 1.0}] east
}
set pair 0.312
foreach edge [lsort -real [dict keys $row_ends]] {
  set east [expr {[dict get $row_ends $edge] eq "east"}]
  set place [expr {$east ? $edge + 0.05 : $edge - 0.05 - $pair}]

  # Skip an edge that a regular pair over the rows serves within 0.8 um, and keep clear of one in the halo
  set skip 0
  set first [expr {int(floor(($edge - $core_x0 - 0.3) / $m5_pitch)) - 1}]
  for {set index $first} {$index <= $first + 3} {incr index} {
    set regular [expr {$core_x0 + 0.3 + $index * $m5_pitch}]
    if {$east && $regular >= $edge && $regular - $edge < 0.8} {
      set skip 1
    }
    if {!$east && $regular + $pair <= $edge && $edge - $regular - $pair < 0.8} {
      set skip 1
    }
    if {$regular < $place + $pair + 0.072 && $regular + $pair + 0.072 > $place} {
      set place [expr {$east ? $regular + $pair + 0.072 : $regular - 0.072 - $pair}]
    }
  }
  if {$skip} continue
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset [expr {$place - $core_x0}] \
    -number_of_straps 1
  puts [format "grid: strap pair at %.3f um, beside the row ends at %.3f um" $place $edge]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross each SRAM's M4 supply pins with M5 straps, joined to the M6 straps above
define_pdn_grid -name sram -macro -cells {fakeram.*} -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
