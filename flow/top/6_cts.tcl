# Top clock trees

source $::env(FLOW_DIR)/common.tcl

open_stage 5_place
set block [ord::get_db_block]
source [file dirname $::env(FLOW_DIR)]/sram_clocks.tcl

# Take the staging SRAMs' clock gates and the partitions' clk pins off the clock before the tree is built
set sram_gates [detach_sram_gates $staging_macro]
set partition_pins [detach_partition_pins]

# Estimate clock wires on M5 rather than the platform's mean, which is far more resistive
set_wire_rc -clock -layer M5

# Build the trees of clk and ring_clk for the top's registers, with a bounded skew
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$primary_tag -buf_list [list BUFx4_ASAP7_75t_$primary_tag \
  BUFx8_ASAP7_75t_$primary_tag BUFx12_ASAP7_75t_$primary_tag] -sink_clustering_enable -repair_clock_nets {*}$cts_args

# Hang the spare flops on the leaves of their nearest registers, at most two on a leaf
source [file dirname $::env(FLOW_DIR)]/spares.tcl
attach_spare_flops 2

# Split the tree's wires whose far pins read over 70 ps at SS on the placement estimate
# A tree cell whose place fell on a partition is legalized into a channel or margin, up to 175 um from
# its driver, and such wires read 80 to 111 ps at SS once routed in r063 to r067, where the estimate had
# read them up to 35 ps lower (74.3 ps against 109.1 ps routed, a wire that the router took round a
# partition on M6 and M7). Split here, ahead of the SRAM gates and the partitions' feeds, their
# arrivals are balanced and repaired with the rest of the tree.
estimate_parasitics -placement
for {set round 1} {$round <= 2} {incr round} {
  if {![repair_clock_slew 70.0 [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_tag] tree${round}_]} break
  detailed_placement
  estimate_parasitics -placement
}

# Hang each gate with its SRAM's buffer on the tree above the SRAM's nearest registers
# Below 8 ps of lead at FF every input of an SRAM needs more than one hold buffer for its 50 ps window.
# The gate then moves to the nearest tree net that has its SRAM lead by 15 to 60 ps at SS and by 8 ps
# or more at FF.
set attached [attach_sram_gates $sram_gates BUFx12f_ASAP7_75t_$primary_tag 3]

# Hang each partition's clk pin on the tree through a buffer of its own
# Its registers must lie within 30 ps of the top's mean, which the port budgets allow between the two
# trees. Each pin starts six levels above its nearest registers, about its own tree's delay.
set attached_partitions [attach_partition_pins $partition_pins BUFx12_ASAP7_75t_$primary_tag 6]
detailed_placement

# Time the port budgets from the built trees
# The SDC reads its port delays again once the tree exists, against the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
set_propagated_clock [all_clocks]
# Hang the staging gates only on nets within 100 um, since a longer chain of feed buffers crosses the
# partitions and is legalized far from its line.
balance_sram_gates $attached clk 15.0 60.0 8.0 [sdc_clock_slew_limit $::env(SDC_FUNC)] 100.0
balance_partition_levels $attached_partitions slow 6
balance_partition_pins slow BUFx12_ASAP7_75t_$primary_tag
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast one, then legalize
# Hold keeps 10 ps in hand, because flat timing across the partitions reads it a few ps worse.
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/6_cts.skew.rpt
report_clock_skew -include_internal_latency -digits 1 >> $reports/6_cts.skew.rpt

# Check that the partitions' registers are clocked with the top's
# The partition's port budgets allow 30 ps between the two trees. Legalizing after the repair can
# move a feed buffer, so a partition that has come out early takes another buffer first.
if {[balance_partition_pins slow BUFx12_ASAP7_75t_$primary_tag]} {
  detailed_placement
  estimate_parasitics -placement
}
set imbalance [report_partition_balance slow]
if {$imbalance > 30.0} {
  error [format "cts: partition registers clocked %.1f ps off the top's mean, over 30 ps" $imbalance]
}

report_stage_timing 6_cts
check_sram_clocks $staging_macro BUFx12f*
check_sram_clock_slew $staging_macro [sdc_clock_slew_limit $::env(SDC_FUNC)]
save_stage 6_cts
