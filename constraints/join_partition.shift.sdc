# Partition scan shift constraints

# Times are in ps and capacitances in fF, the units of the standard-cell Liberty.
source /opt/signoff/sdc.tcl

set period 10000

# Clock clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock slew
# The sign-off holds clock pins to 60 ps at TT. A BUFx4 edge is 1.52 times slower at SS than at TT
# (74.1 against 48.7 ps at 23 fF), so the tree is bound to 90 ps at the slow corner.
set_max_transition -clock_path 90 [all_clocks]

# Mode
# Hold the scan enable high, so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs get twice the standard derate.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every port is registered at both ends, so the period is shared. At the top a port's
# register lies at most a partition width and a channel away (about 200 um), which at SS
# costs about 55 ps of clock to output, 80 ps of buffered wire, 30 ps of skew between the
# two trees and 25 ps of uncertainty. The top keeps 60% of the period, which also covers
# the detours round the keep-out, and the partition gets the rest for its port buffer and
# the wire to its port register.
# An input's minimum delay is the earliest arrival of its group in flat timing at FF on
# release 1.2's layout, counted from the partition's registers without the top tree's
# lateness, rounded down to 5 ps (sample 48, load 28, drain_ready 33, control 33, reset 27 and
# scan 36 ps). Outputs keep 0, which the top's own hold repair covers.
set outside [at_mean_arrival clk]
set top_share [expr {0.6 * $period}]

# Sample port
set sample_inputs [get_ports {sample_valid sample_data* sample_line* sample_tone* sample_sign_line sample_sign_join sample_first}]
set_input_delay {*}$outside -max $top_share $sample_inputs
set_input_delay {*}$outside -min 45 $sample_inputs
set_output_delay {*}$outside -max $top_share [get_ports sample_ready]
set_output_delay {*}$outside -min 0 [get_ports sample_ready]

# Load link
set load_inputs [get_ports {load_req_ready load_valid load_data* load_exp*}]
set load_outputs [get_ports {load_req_valid load_req_tone* load_req_row* load_req_half}]
set_input_delay {*}$outside -max $top_share $load_inputs
set_input_delay {*}$outside -min 25 $load_inputs
set_output_delay {*}$outside -max $top_share $load_outputs
set_output_delay {*}$outside -min 0 $load_outputs

# Drain link
set drain_outputs [get_ports {drain_valid drain_data* drain_tone* drain_row* drain_half drain_exp*}]
set_input_delay {*}$outside -max $top_share [get_ports drain_ready]
set_input_delay {*}$outside -min 30 [get_ports drain_ready]
set_output_delay {*}$outside -max $top_share $drain_outputs
set_output_delay {*}$outside -min 0 $drain_outputs

# Control
set control_inputs [get_ports {ctl_join_line* ctl_pilot_code* ctl_start}]
set control_outputs [get_ports {ctl_busy ctl_done ctl_flag ctl_flag_tone*}]
set_input_delay {*}$outside -max $top_share $control_inputs
set_input_delay {*}$outside -min 30 $control_inputs
set_output_delay {*}$outside -max $top_share $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# Reset
set_input_delay {*}$outside -max $top_share [get_ports rst_n]
set_input_delay {*}$outside -min 25 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max $top_share [get_ports scan_in*]
set_input_delay {*}$outside -min 35 [get_ports scan_in*]
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
