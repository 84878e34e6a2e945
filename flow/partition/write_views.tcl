# Partition timing view of one corner

source $::env(FLOW_DIR)/common.tcl

# Load one corner alone, since a session with several mixes their clock-to-output times
set corner $::env(VIEW_CORNER)
set codes {slow SS typical TT fast FF}
read_libraries [list $corner [dict get $codes $corner]]
read_db $results/9_finish.odb

# Read the constraints without the port drivers, which the model would count into every arc
set sdc_copy $results/$design.views.sdc
set source [open $::env(SDC_FUNC)]
set copy [open $sdc_copy w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $sdc_copy
set_wires

# Free the scan enable and keep the scan flops' SI check, so that one view times both modes
# The functional constraints alone would leave every scan_in pin without a setup or hold arc.
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

# Extract as sign-off times, so that the view's clock tree and arcs agree with a flat analysis
set extract_args [expr {[info exists ::env(EXTRACT_TIMING_ARGS)] ? $::env(EXTRACT_TIMING_ARGS) : ""}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
puts "views: wrote $results/${design}_$corner.lib"
