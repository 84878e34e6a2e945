# Post-route timing repair

# Repair hold and setup on extracted wires and route the changes. The router's repair_timing
# times on its own estimates, which missed the routed clock latencies by 20 to 53 ps.
# Hand the timer the wires without the list of couplings, as the ECO and finish stages do: with the
# couplings listed it read the partition's tree at FF at 84.5 ps against sign-off's 141.6 ps, and
# padded hold with 1,528 buffers in release 1.2.
repair_routed_timing -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact {*}$::env(EXTRACT_TIMING_ARGS)]
