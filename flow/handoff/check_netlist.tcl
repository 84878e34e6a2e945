# Read-back of a level's netlist and parasitics in the timer

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set folder $::env(HANDOFF_LEVEL_DIR)
set corners {slow SS typical TT fast FF}

# Read the cells, the listed macros and any hardened block at every corner
set list_file [open $folder/macros.txt]
set macros [split [string trim [read $list_file]] "\n"]
close $list_file
set lib_dir $platform/lib/NLDM
define_corners {*}[dict keys $corners]
foreach {corner code} $corners {
  foreach vt $::env(PNR_VT) {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $kit/lib/$macro.lib
  }
  if {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) ne ""} {
    read_liberty -corner $corner $::env(BLOCK_VIEWS)/join_partition_$corner.lib
  }
}

# Link the netlist and annotate each corner's parasitics
read_verilog $folder/$design.v
link_design $design
puts "netlist: $design.v links [llength [get_cells *]] cells and [llength [get_nets *]] nets"
foreach corner [dict keys $corners] {
  read_spef -corner $corner $folder/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $folder/$design.func.sdc

# Time every corner on the annotated wires
with_output_to_variable report { report_parasitic_annotation }
puts "netlist: [string trim $report]"
set failures 0
foreach corner [dict keys $corners] {
  set slacks {}
  foreach delay {max min} {
    with_output_to_variable report { report_checks -path_delay $delay -scenes $corner -digits 1 }
    if {[regexp -line {^\s*(-?[0-9.]+)\s+slack} $report -> slack]} {
      lappend slacks $slack
    }
  }
  if {[llength $slacks] != 2} {
    puts "FAIL: $design at $corner has no constrained path"
    incr failures
  } else {
    puts [format "PASS: %s at %s on its SPEF, worst setup slack %.1f ps, worst hold slack %.1f ps" $design $corner {*}$slacks]
  }
}
if {$failures} {
  error "check: $design netlist and SPEF, $failures failed"
}
