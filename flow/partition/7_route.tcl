# Partition routing

source $::env(FLOW_DIR)/common.tcl

open_stage 6_cts 1
set block [ord::get_db_block]

# Route globally on M2 to M6, clocks from M4
# global_route stops with an error where overflow remains, so detailed routing never starts on it.
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -congestion_iterations 50 \
  -congestion_report_file $reports/7_route.congestion.rpt \
  -guide_file $results/7_route.guide
estimate_parasitics -global_routing

# Repair on the global routes, which time the wires better than placement did
global_route -start_incremental
repair_design
repair_setup
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_route.congestion_repair.rpt
estimate_parasitics -global_routing
report_stage_timing 7_route_global

# Repair antennas on the global routes
check_antennas -report_file $reports/7_route.antenna_global.rpt
repair_antennas -ratio_margin 30
save_stage 7_route_global

# Route in detail only close to timing, since repair after detailed routing is slow
set wns_limit [expr {[info exists ::env(ROUTE_WNS_LIMIT)] ? $::env(ROUTE_WNS_LIMIT) : -50}]
set wns [sta::worst_slack -max]
if {$wns < $wns_limit} {
  error [format "route: worst slack %.1f ps after global routing is below %.1f ps; detailed routing not started" $wns $wns_limit]
}

set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : ""}]
detailed_route -output_drc $reports/7_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
  -verbose 1 {*}$route_args
check_antennas -report_file $reports/7_route.antenna.rpt

# Run the router's own repair on extracted wires, where the tool set gives one
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)] && $::env(POST_DETAIL_ROUTE_TCL) ne ""} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}

report_stage_timing 7_route
save_stage 7_route
