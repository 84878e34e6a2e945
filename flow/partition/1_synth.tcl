# Partition netlist into the database

source $::env(FLOW_DIR)/common.tcl

read_abstracts
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(SDC_FUNC)

# Count cells and area by kind
set block [ord::get_db_block]
set counts {cells 0 macros 0 flops 0 clock_gates 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match DFF* $name]} { dict incr counts flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
}
set report [open $reports/1_synth.cells.rpt w]
dict for {kind count} $counts {
  puts $report "$kind $count"
}
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
close $report
puts "synthesis: [dict get $counts cells] cells, [dict get $counts flops] flops, [dict get $counts macros] macros, [format %.1f $cell_area] um2 of cells"

report_stage_timing 1_synth
save_stage 1_synth
