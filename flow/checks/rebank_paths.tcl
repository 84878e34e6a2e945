# Read paths of the rebanked buffers

# Reads the partition's final database and parasitics at the slow corner and reports the worst path
# from each buffer's SRAM clock pins to where its read data must arrive within the macro's read cycle:
# the inverse buffer's to the registers of the extension core, the estimate buffer's back to its own
# SRAMs' write data. A missing path or negative slack fails.

source $::env(FLOW_DIR)/common.tcl
read_db $::env(REBANK_DB)
read_libraries {slow SS}
read_spef $::env(REBANK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set sram_cells [get_lib_cells [lmap macro $macros {string cat */ $macro}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

set failed 0
foreach {buffer sources sinks} {
  inverse {u_inverse.*u_macro/clk} {u_core.*}
  estimate {u_estimates.*u_macro/clk} {u_estimates.*u_macro/wd_in*}
} {
  set from [get_pins $sources]
  if {[string match *u_macro* $sinks]} {
    set to [get_pins $sinks]
  } else {
    set to [get_pins -of_objects [get_cells $sinks -filter "is_sequential == 1"] -filter "direction == input"]
  }
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts "rebank $buffer: FAIL, no SRAM clock pins or no endpoints"
    set failed 1
    continue
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "rebank $buffer: FAIL, no path from [llength $from] SRAM clock pins"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack] * 1.0}]
  set endpoint [get_full_name [get_property $path endpoint]]
  report_checks -from $from -to $to -path_delay max -digits 1 -format full_clock_expanded \
    > $::env(REBANK_REPORTS)/rebank_$buffer.rpt
  set holds {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [string match hold* [get_full_name $cell]] && [get_property $pin direction] eq "output"} {
      lappend holds [get_full_name $cell]
    }
  }
  puts [format "rebank %s: read in one cycle from %d SRAMs, worst path to %s, slack %.1f ps, %d hold buffers%s" \
    $buffer [expr {[llength $from]}] $endpoint $slack [llength $holds] \
    [expr {[llength $holds] ? " ([join $holds {, }])" : ""}]]
  if {$slack < 0} {
    set failed 1
  }
}
if {$failed} {
  puts "rebank: FAIL"
  exit 1
}
puts "rebank: PASS"
