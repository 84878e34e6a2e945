# Top abstract

source $::env(FLOW_DIR)/common.tcl

read_db $results/9_finish.odb
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]

# Make the M9 mesh straps the supply pins, in this session only
# The grid names no pin layer, so the database holds only short supply pins where straps of M1, M2,
# M6 and M8 meet the die edge. Those are replaced here by every M9 strap of each rail, where the
# bumps land. The database on disk is never written, so the signed-off layout stays as it is.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr straps
    }
  }
  if {!$straps} {
    error "abstract: no M9 strap on $name"
  }
  puts "abstract: $name pins on $straps M9 straps"
}

write_abstract_lef -bloat_occupied_layers $results/$design.lef
puts "abstract: wrote $results/$design.lef"
