# Top finish

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/finish_steps.tcl

open_stage 8_eco
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

finish_fill
finish_write 9_finish
finish_extract 9_finish
finish_gds 9_finish
