# Top netlist into the database

source $::env(FLOW_DIR)/common.tcl

read_abstracts
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(SDC_FUNC)

# Count cells and area by kind
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {cells 0 macros 0 partitions 0 flops 0 clock_gates 0 slvt 0}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "join_partition"} {
    dict incr counts partitions
    continue
  }
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match DFF* $name]} { dict incr counts flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[string match *_SL $name]} { dict incr counts slvt }
}
set report [open $reports/1_synth.cells.rpt w]
dict for {kind count} $counts {
  puts $report "$kind $count"
}
puts $report [format "cell_area_um2 %.1f" $cell_area]
close $report
puts "synthesis: [dict get $counts cells] cells, [dict get $counts flops] flops, [dict get $counts macros] macros,\
  [dict get $counts partitions] partitions, [format %.1f $cell_area] um2 of cells"

report_stage_timing 1_synth
save_stage 1_synth
