# Joining initializer, functional mode

# Core and ring clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock slew
# The sign-off holds clock pins to 60 ps at TT. A BUFx4 edge is 1.52 times slower at SS than at TT
# (74.1 against 48.7 ps at 23 fF), so the tree is bound to 90 ps at the slow corner.
set_max_transition -clock_path 90 [all_clocks]

# Scan enable
# Hold scan_en low, because shift is timed in a mode of its own.
set_case_analysis 0 [get_ports scan_en]

# Scan inputs
# The scan flops' Liberty keeps an SI check without a condition beside those on SE, so case analysis
# on scan_en leaves scan_in to SI timed. Disable that check, since a flop takes D alone while SE is 0.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

# Board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging macros have only a typical view, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Error feedback
set ef_inputs [get_ports ef_* -filter "direction == input"]
set ef_outputs [get_ports ef_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 360 $ef_inputs
set_input_delay {*}$core_edge -min 0 $ef_inputs
set_output_delay {*}$core_edge -max 360 $ef_outputs
set_output_delay {*}$core_edge -min 0 $ef_outputs

# Coefficient store links
set cs_inputs [get_ports cs_* -filter "direction == input"]
set cs_outputs [get_ports cs_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 450 $cs_inputs
set_input_delay {*}$core_edge -min 0 $cs_inputs
set_output_delay {*}$core_edge -max 450 $cs_outputs
set_output_delay {*}$core_edge -min 0 $cs_outputs

# Register ring
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_edge -max 3200 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 3200 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Scan ports
# Chains 0 to 7 shift on clk and chain 8 on ring_clk. They carry nothing in this mode, and the
# budget only keeps their wires short.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 300 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 300 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$ring_edge -max 300 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max 300 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[8]}]

# Crossings between the ring and the core
# The clocks are asynchronous and every crossing goes through a handshake synchronizer. The data and
# request paths are bounded to one core period, so that a held word settles well before the
# two-flop synchronizer lets the other side sample it.
# Bound ring-to-core paths without clock latency, since the two trees are unrelated.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 833
# Drop hold on ring-to-core paths, which the handshake keeps stable while they are sampled.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound core-to-ring paths the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 833
# Drop hold on core-to-ring paths for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Asynchronous resets
# rst_n and ring_rst_n have no board timing and enter through their own two-flop synchronizers.
# Their input delays only name a clock, and the maximum delays below replace the budget.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# Bound the wire from rst_n to its first stage to one core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 833
# Drop hold on rst_n, whose synchronizer resolves any arrival time.
set_false_path -hold -from [get_ports rst_n]
# Bound the wire from ring_rst_n to its first stage the same way.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 833
# Drop hold on ring_rst_n for the same reason.
set_false_path -hold -from [get_ports ring_rst_n]
