# Top placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/../remove_unloaded.tcl

open_stage 4_scan_swap
derive_outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place globally, driven by timing at the slow corner
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -density 0.62 -skip_io

# Sort the scan flops by clock, in a serpentine over the die
# Bands 20 um tall run east and west in turn, so that neighbours in a chain stand close together.
set band [expr {round(20.0 * $dbu)}]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  set clock [clock_port [$inst findITerm CLK]]
  switch -- $clock {
    clk { lappend core_flops [list $row $key $inst] }
    ring_clk { lappend ring_flops [list $row $key $inst] }
    default { error "scan: [$inst getName] is clocked by '$clock', neither clk nor ring_clk" }
  }
}
proc serpentine {flops} {
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $entry 2 }
}
set core_order [serpentine $core_flops]
set ring_order [serpentine $ring_flops]

# Keep a chain from ending on a synchronizer's first stage
# Its output would then feed a second register, outside the synchronizer.
proc safe_end {order} {
  set count [llength $order]
  if {$count > 1 && [string match *first_stage* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  return $order
}

# Join a chain from a net through the flops in order, and return the net of the last output
proc stitch {net order} {
  global block
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $net
    }
  }
  return $net
}

# Stitch chains 0 to 7 through the top's clk flops ahead of the partitions
# The RTL already runs each chain from scan_in through partitions 0 to 3 to scan_out.
set chains 8
set count [llength $core_order]
if {$count < $chains} {
  error "scan: $count clk scan flops for $chains chains"
}
set chain_lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [safe_end [lrange $core_order [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set partition_in [[$block findInst u_partition0] findITerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL" || [$partition_in getNet] ne $net} {
    error "scan: scan_in\[$chain\] does not reach u_partition0"
  }
  $partition_in disconnect
  $partition_in connect [stitch $net $order]
  lappend chain_lengths [llength $order]
}

# Stitch chain 8 through the ring_clk flops to scan_out[8]
set order [safe_end $ring_order]
if {![llength $order]} {
  error "scan: no ring_clk scan flop for chain 8"
}
set scan_in [$block findBTerm "scan_in\[8\]"]
set net [$scan_in getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block "scan_in\[8\]"]
  $scan_in connect $net
}
set scan_out [$block findBTerm "scan_out\[8\]"]
set tie_net [$scan_out getNet]
$scan_out disconnect
$scan_out connect [stitch $net $order]

# Remove the tie-off that drove scan_out[8], since a dangling net of the port's name would
# drive the port a second time in the written netlist
remove_unloaded $tie_net
lappend chain_lengths [llength $order]
puts "scan: [expr {$count + [llength $order]}] top flops in chains of [join $chain_lengths {, }]"

# Drop tie cells left without loads, the spares' own aside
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
place_top_pins

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize, then repair setup at the slow corner
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Check that no cell stands in the keep-out
# The partitions reach into it by design and carry its blockage themselves.
lassign [keepout_box] keep_xl keep_yl keep_xh keep_yh
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "join_partition"} continue
  set box [$inst getBBox]
  if {[$box xMax] > $keep_xl && [$box xMin] < $keep_xh && [$box yMin] < $keep_yh && [$box yMax] > $keep_yl} {
    error "placement: [$inst getName] stands in the keep-out"
  }
}

estimate_parasitics -placement
report_stage_timing 5_place
save_stage 5_place
