# Post-route timing repair

# Repair hold and setup on extracted wires and route the changes. The router's repair_timing
# times on its own estimates, which missed the routed clock latencies by 20 to 53 ps.
repair_routed_timing -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact]
