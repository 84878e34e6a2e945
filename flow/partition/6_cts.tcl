# Partition clock tree

source $::env(FLOW_DIR)/common.tcl

open_stage 5_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file dirname $::env(FLOW_DIR)]/sram_clocks.tcl

# Take the SRAMs' clock gates off the clock before the tree is built
set sram_gates [detach_sram_gates $macros]

# Build the tree on M5 wire values, with a bounded skew
set_wire_rc -clock -layer M5
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable {*}$cts_args

# Hang the spare flops on the leaves of their nearest registers
source [file dirname $::env(FLOW_DIR)]/spares.tcl
attach_spare_flops

# Hang each gate with its SRAM's buffer on the tree above the SRAM's nearest registers
# Below 8 ps of lead at FF every input of an SRAM needs more than one hold buffer for its 50 ps window.
# Gate and buffer start three levels above the leaf, and the gate then moves to the nearest tree net
# that has the SRAM lead by 20 to 60 ps at SS and by 8 ps or more at FF.
set attached [attach_sram_gates $sram_gates BUFx12f_ASAP7_75t_L 3]
detailed_placement

# Time the built tree and reread the constraints, so that port budgets follow the mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
balance_sram_gates $attached clk 20.0 60.0 8.0 [sdc_clock_slew_limit $::env(SDC_FUNC)]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/6_cts.skew.rpt

# Repair after the tree: setup at the slow corner, hold at every corner
repair_design
repair_setup
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 6_cts
check_sram_clocks $macros BUFx12f*
check_sram_clock_slew $macros [sdc_clock_slew_limit $::env(SDC_FUNC)]
save_stage 6_cts
