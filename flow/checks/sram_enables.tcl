# SRAM gate enables

# Reports the setup slack at SS of the path into each SRAM gate's enable, on a stage's database with
# OCV and uncertainty, from extracted parasitics where SRAM_ENABLE_SPEF is set and from placement
# otherwise. Negative slack or a missing path fails.

source $::env(FLOW_DIR)/common.tcl
set tree_built [expr {[info exists ::env(SRAM_ENABLE_SPEF)] && $::env(SRAM_ENABLE_SPEF) ne ""}]
open_stage $::env(SRAM_ENABLE_STAGE) $tree_built
if {$tree_built} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SRAM_ENABLE_SPEF)
} else {
  estimate_parasitics -placement
}

set pins [get_pins -hierarchical *u_sram.u_gate.u_icg/ENA]
if {[llength $pins] == 0} {
  puts "sram enables: FAIL, no SRAM gate enable pins"
  exit 1
}
set failed 0
foreach pin $pins {
  set path [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
  if {$path eq ""} {
    puts "sram enables: FAIL, no path to [get_full_name $pin]"
    set failed 1
    continue
  }
  set slack [get_property $path slack]
  puts [format "sram enables %s: %s slack %.1f ps from %s" $::env(SRAM_ENABLE_STAGE) [get_full_name $pin] $slack \
    [get_full_name [get_property $path startpoint]]]
  if {$slack < 0} {
    set failed 1
  }
}
report_checks -to $pins -path_delay max -scenes slow -group_path_count 3 -digits 1 -format full_clock_expanded \
  > $::env(SRAM_ENABLE_REPORT)
if {$failed} {
  puts "sram enables: FAIL"
  exit 1
}
puts "sram enables: PASS"
