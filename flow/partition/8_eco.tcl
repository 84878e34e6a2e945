# Partition post-route ECO

source $::env(FLOW_DIR)/common.tcl

open_stage 7_route 1

# Repair slew, capacitance and fanout, then setup at the slow corner and hold at the fast one
# The SLVT share is capped after each repair, as in the earlier stages.
proc eco_repair {} {
  repair_design
  repair_setup
  repair_hold
}
set eco_top_layer M6
set eco_slvt_limit 25.0

source $::env(FLOW_DIR)/../eco.tcl
