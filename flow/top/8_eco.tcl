# Top post-route ECO

source $::env(FLOW_DIR)/common.tcl
source [file dirname $::env(FLOW_DIR)]/sram_clocks.tcl

open_stage 7_route
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
set_propagated_clock [all_clocks]

# Hold the ECO to the constraints' clock slew bound, which flat timing checks on the same extraction
# The stage's extraction read r060's pin at 135.8 ps, as flat timing did. A bound 10 ps under it made
# the stage split two tree nets that read 80.1 and 86.2 ps in r063, which moved partition 3's clock,
# cost 4,132 hold buffers and left setup at -16.0 ps.
set clock_slew_bound [sdc_clock_slew_limit $::env(SDC_FUNC)]
set_max_transition -clock_path $clock_slew_bound [all_clocks]

# Repair the clock wires, then slew, capacitance and fanout, then setup at the slow corner and hold
# at the fast one
# The top's cells stay far under the SLVT cap, which the shared script checks after the repair.
proc eco_repair {} {
  global clock_slew_bound primary_tag port_skew_window
  balance_port_registers $port_skew_window BUFx2_ASAP7_75t_$primary_tag BUFx12f ICGx4
  repair_clock_slew $clock_slew_bound [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_tag]
  repair_design
  repair_timing -setup -setup_margin $::eco_setup_floor
  repair_timing -hold -hold_margin 10
}
set eco_top_layer M7

# Hold the port registers' clocks within 30 ps of their mean
# The sign-off holds them within 41.65 ps, 5% of the period, of the mean of their arrivals without
# derate. In r080 the ingest's ef_pilot and ef_last registers read 47.2 ps early and the read link's
# cs_rd_req_half register 44.2 ps late at SS on the routed top.
# The window counts arrivals with the late derate, about 5% more than the sign-off's figures.
set port_skew_window 30.0
proc eco_own_violations {} {
  port_registers_off $::port_skew_window
}
set eco_slvt_limit 25.0

# Repair hold that routing left under 5 ps
# The routing stage repairs hold with 10 ps in hand on its global routes, and the routed scan paths of
# the top's link buffers then read 1.0 ps in r066, where flat timing in shift mode read 0.9 ps.
set eco_hold_floor 5.0

# Repair setup that routing left under 10 ps
# The port registers' paths carry hold buffers and OCV on a tree of about 585 ps at SS, and routed
# slack of the same flow moved between -1.7 and +5.7 ps in r073 to r075 with the layout.
set eco_setup_floor 10.0

source $::env(FLOW_DIR)/../eco.tcl
foreach entry [clock_slew_pins $clock_slew_bound] {
  puts [format "eco: after, clock slew %.1f ps at %s" [lindex $entry 1] [lindex $entry 0]]
}
port_registers_off $port_skew_window
