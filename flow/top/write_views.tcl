# Top timing view of one corner

source $::env(FLOW_DIR)/common.tcl

# Load one corner alone, since a session with several mixes their clock-to-output times
set corner $::env(VIEW_CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform/lib/NLDM
define_corners $corner
foreach vt $vt_list {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
read_liberty $kit/lib/$staging_macro.lib
read_liberty $partition_views/join_partition_$corner.lib
read_db $results/9_finish.odb

# Read the constraints without the port drivers, which the model would count into every arc
set sdc_copy $results/$design.views_$corner.sdc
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

# Extract as the finish stage times, and write the model
set extract_args [expr {[info exists ::env(EXTRACT_TIMING_ARGS)] ? $::env(EXTRACT_TIMING_ARGS) : ""}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
puts "views: wrote $results/${design}_$corner.lib"
