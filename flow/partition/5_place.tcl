# Partition placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/../remove_unloaded.tcl

open_stage 4_scan_swap
set block [ord::get_db_block]

# Place globally, driven by timing at the slow corner
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -density 0.62 -skip_io

# Stitch eight chains by location
# Each chain takes a strip of the flops in x order, runs north in the strip's west half and back
# south in its east half, so that it starts and ends near the south edge with the scan pins.
set chains 8
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains} {
  error "scan: $count scan flops for $chains chains"
}
set chain_lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order [lmap entry [concat $north $south] {lindex $entry 2}]

  # Join scan_in to the first flop, each flop's output to the next one's scan input, the last to scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $net
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net

  # Remove the tie-off that drove scan_out, and any buffer after it, since a dangling
  # net of the port's name would drive the port a second time in the written netlist
  remove_unloaded $tie_net
  lappend chain_lengths [llength $order]
}
puts "scan: $count flops in chains of [join $chain_lengths {, }]"

# Drop the tie cells that drove scan_out
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    break
  }
}

# Place the pins again beside their logic
place_partition_pins

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize, then repair setup at the slow corner
detailed_placement
estimate_parasitics -placement
repair_setup
detailed_placement
check_placement -verbose

# Check that no cell stands in the keep-out
lassign [keepout_box] keep_xl keep_yl keep_xh keep_yh
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $keep_xl && [$box xMin] < $keep_xh && [$box yMin] < $keep_yh && [$box yMax] > $keep_yl} {
    error "placement: [$inst getName] stands in the keep-out"
  }
}

estimate_parasitics -placement
report_stage_timing 5_place
save_stage 5_place
