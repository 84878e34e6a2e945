name,figure,value
join_initializer,bench_lanes,2
join_initializer,bench_power_from_ns,42301
join_initializer,bench_power_to_ns,62559
join_initializer,bench_tone_cycles,384
join_initializer,cell_area_um2,9806.54
join_initializer,core_area_um2,175816
join_initializer,die_area_um2,175816
join_initializer,excepted_endpoints,380
join_initializer,exceptions,19
join_initializer,hold_slack_ns,0.010761
join_initializer,lane_cycles_per_tone,768
join_initializer,max_delays_ns,0.833
join_initializer,period_ns,0.833
join_initializer,power_mw,262.016
join_initializer,setup_slack_ns,0.011772
join_initializer,synth_cells,29186
join_initializer,timed_endpoints,49610
join_initializer,wire_length_um,623873
join_initializer-abort,bench_lanes,2
join_initializer-abort,bench_power_from_ns,46101
join_initializer-abort,bench_power_to_ns,68207
join_initializer-abort,bench_tone_cycles,384
join_initializer-abort,cell_area_um2,8801.76
join_initializer-abort,core_area_um2,175816
join_initializer-abort,die_area_um2,175816
join_initializer-abort,excepted_endpoints,380
join_initializer-abort,exceptions,18
join_initializer-abort,hold_slack_ns,0.007374
join_initializer-abort,lane_cycles_per_tone,768
join_initializer-abort,max_delays_ns,0.909
join_initializer-abort,period_ns,0.909
join_initializer-abort,power_mw,386.518
join_initializer-abort,setup_slack_ns,0.053236
join_initializer-abort,synth_cells,29206
join_initializer-abort,timed_endpoints,65102
join_initializer-abort,wire_length_um,603754
join_initializer-flag_tone,bench_lanes,2
join_initializer-flag_tone,bench_power_from_ns,42301
join_initializer-flag_tone,bench_power_to_ns,62559
join_initializer-flag_tone,bench_tone_cycles,384
join_initializer-flag_tone,cell_area_um2,9806.54
join_initializer-flag_tone,core_area_um2,175816
join_initializer-flag_tone,die_area_um2,175816
join_initializer-flag_tone,excepted_endpoints,380
join_initializer-flag_tone,exceptions,19
join_initializer-flag_tone,hold_slack_ns,0.010761
join_initializer-flag_tone,lane_cycles_per_tone,768
join_initializer-flag_tone,max_delays_ns,0.833
join_initializer-flag_tone,period_ns,0.833
join_initializer-flag_tone,power_mw,262.016
join_initializer-flag_tone,setup_slack_ns,0.011772
join_initializer-flag_tone,synth_cells,29187
join_initializer-flag_tone,timed_endpoints,49610
join_initializer-flag_tone,wire_length_um,623940
join_partition,bench_lanes,2
join_partition,bench_power_from_ns,42301
join_partition,bench_power_to_ns,62559
join_partition,bench_tone_cycles,384
join_partition,cell_area_um2,13139
join_partition,core_area_um2,30461.9
join_partition,die_area_um2,31236.1
join_partition,excepted_endpoints,0
join_partition,exceptions,3
join_partition,hold_slack_ns,0.01104
join_partition,lane_cycles_per_tone,768
join_partition,period_ns,0.833
join_partition,power_mw,59.1896
join_partition,setup_slack_ns,0.030201
join_partition,synth_cells,68623
join_partition,timed_endpoints,53103
join_partition,wire_length_um,591146
