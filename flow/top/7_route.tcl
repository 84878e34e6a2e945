# Top routing

source $::env(FLOW_DIR)/common.tcl

open_stage 6_cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Route globally on M2 to M7 and repair on the estimated wires
global_route -congestion_report_file $reports/7_route.congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_route.congestion.rpt

# Route in detail
detailed_route -output_drc $reports/7_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_placement -verbose

save_stage 7_route

# Time the extracted wires
# The database is saved first, because extraction drops the router's patches.
set extract_args [expr {[info exists ::env(EXTRACT_TIMING_ARGS)] ? $::env(EXTRACT_TIMING_ARGS) : ""}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args
report_stage_timing 7_route
