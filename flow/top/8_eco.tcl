# Top post-route ECO

source $::env(FLOW_DIR)/common.tcl

open_stage 7_route
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
set_propagated_clock [all_clocks]

# Repair slew, capacitance and fanout, then setup at the slow corner and hold at the fast one
# The top's cells stay far under the SLVT cap, which the shared script checks after the repair.
proc eco_repair {} {
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin 10
}
set eco_top_layer M7
set eco_slvt_limit 25.0

source $::env(FLOW_DIR)/../eco.tcl
